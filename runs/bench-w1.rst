Workload stalls on transmit rows
================================

The ``workload`` run of the bench accepts 999.5 transfers per 1000 cycles
(``signoff run signoff/pob_top.toml --only lock,design,bench``), against the
specification's goal of one transfer every core cycle. To find the stalls, a
private copy of ``pob_split`` printed the reason whenever stage 2 held, and the
run was repeated (seed of that run, 998.4 per 1000 cycles). It was not
committed, because it adds system tasks to the RTL.

All 17 holds in the run were of one kind, a write header that found no link
with transmit rows for the whole write. Every one but one was an 8-beat or
7-beat write::

    7461000 HELD fence=0 nolink=1 hq=0 elig=0000 rel=0000 tagfree=1111 usable=1111 len=7

No hold came from the fence banks or the hold queue, and every link had free
tags and was usable. At the workload's mix the links run at about 92% of
their flit rate, and an 8-beat write needs 8 of a link's 16 rows free at once,
so that now and then no link has them while rows are still in flight back to
the top.

The fix is not made yet. The candidates, to be judged by the same print in
the next run: more transmit rows per link (each row is 384 flip-flops), a
link choice that weighs free rows as well as outstanding beats, and a shorter
credit return (the slice holds credits back while a tracker lookup waits).
