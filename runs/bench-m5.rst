Ordering mutants 3 and 9
========================

Two mutants of the top's ordering logic survived the bench, both in the draw
over all modules::

    3 (all): rtl/top/pob_holdq.sv:319: u_order.u_holdq.popped_counted[0] stuck at 0
             in popped_counted[l][head_entry.fence_lap[l]], in the logic of u_order.u_holdq.head_stale
    9 (all): rtl/top/pob_release.sv:133: u_order.u_release.row_shared[3] stuck at 1
             in rows_left[l] || row_shared[l], in the logic of u_order.u_release.head_eligible

As in ``bench-m4``, each mutant was built on a copy of the one RTL file outside
the repository with the change made by hand, switched on only in the named instance (the copy
compares its own ``%m`` path and prints ``MUTANT on in ...``). The copies also
print the cycles in which the mutated term changes the result, so that a run
shows whether it reaches the mutant at all. The bench is built without
``--assert``, so the RTL's own assertions do not run.

=========  ============================================  ==========================================
mutant     change                                        verdict
=========  ============================================  ==========================================
3          the head is taken as a passed (stale) entry   ordering error at the ports (a read leaves
           of link 0 lap 0 in the cycle after the last   before its write completed); new step
           such entry left                               ``stale_fences`` part 4, which fails on
                                                         the mutant and passes on the RTL
9          a head is popped while link 3 has no row      not visible at the ports as a departure
           for it                                        from the specification; no test
=========  ============================================  ==========================================


Stale count at the end of a lap (mutant 3)
------------------------------------------

When I of a link enters lap p, ``stale_count[l][p]`` is loaded with the queued
entries of lap p on the link, all older than any entry pushed later (tag rule
8). The counts act a cycle late, so ``head_stale`` compares the count against
last cycle's pop. With the mutant, on link 0 and lap 0, the pop is ignored:
in the cycle after the last marked entry has left, the count still reads 1,
and the new head, if its link 0 fence is of lap 0, is marked passed on link 0.
The passed bit is sticky, so that head leaves as soon as its other links have
passed, even while its own write on link 0 is outstanding. That breaks
ordering rule 2 at the ports: the partner sees the read (or flag) before the
write of its stream has completed, which the scoreboard reports at once
(``arrived before ... had completed``).

The smallest input needs link 0 to enter lap 0 a second time (512 tags
published after core reset) with one lap 0 entry queued, and a lap 0 entry
right behind it whose link 0 fence is outstanding. The existing deep-field
step uses link 1 and only the change into lap 1 matters there, so it never
reaches the mutant. The new part 4 of ``stale_fences`` (last part, run by
``part == 0`` in the combined run and alone by ``+fence_part=4``):

#. core reset, links 0 and 1 up; write W0 (stream 230) to link 0 with its
   completion held, so that link 0 has published a tag and W1 goes to link 1;
#. W1 of stream 231 on link 1, its tag withheld; read E1 of stream 231, whose
   link 0 field (the sweep's 0) then gets lap bit 0;
#. one-beat writes of other streams until link 0 has published 520 tags (link 1
   takes 254 of them and then has no free tag, since W1 holds its R); link 0 is
   drained, and its I is in lap 0 again, so E1 is the one marked entry;
#. W2 of stream 232 on link 0, withheld, then read N of stream 232 behind E1;
#. W1 is let go: E1 leaves, and N, now the head, must not leave within 300 ns;
   then W2 is let go and N must follow.

On the RTL N passes on link 0 only by W2's completion. The step was run
alone (``+test=stale_fences +fence_part=4``) on the RTL and on the mutant 3
copy, each built with the same testbench. On the RTL::

    5340.2 ns stale_fences: lap change: link 0 published 547 tags since E1 was queued, W2 has tag 35, releasing W1
    5709.2 ns stale_fences: lap change: N released 33.4 ns after W2 completed, 335.6 ns after E1
    5983.3 ns stale_fences: settled: 809 requests, 4 held checked, 2 reads answered, poison 0..0, 0 flags dropped
    BENCH PASS

On the mutant::

    5340.2 ns stale_fences: lap change: link 0 published 547 tags since E1 was queued, W2 has tag 35, releasing W1
    5361.7 ns MUTANT 3 differs: head stale on link 0 lap 0, stale_count 1
    5374.4 ns ERROR link 1: read #809 of stream 232 arrived before write #808 of stream 232 had completed
    BENCH FAIL

An earlier form of the step looked the second read up in the wrong slot of
its queue and stopped on the watchdog at the same point on both versions,
after W1, E1, W2 and N had been placed as intended.


Row check of the release decision (mutant 9)
--------------------------------------------

``head_eligible`` counts a link only when stage 2 will find a row there in the
next cycle: ``rows_left`` (more rows than a waiting write header eligible there
takes, else more than the release in stage 2 takes), or a data-only beat it can
share. With the mutant, link 3 passes that term always, so a head is popped
whenever link 3 is usable and has its tag (flag) or credits and entry (read),
even with no row. Everything after the decision is unchanged: stage 2 chooses
its link again from this cycle's counters and needs ``rows != 0`` or a shared
beat (``second_eligible``), the fabric lane's header avoids the release's link
(``choice``), and ``pob_alloc`` takes rows for one of them only. No row is
over-committed, no tag is taken twice, and the release waits in stage 2 until a
row returns on some eligible link.

The port-visible differences are therefore:

* a released flag or read reaches its link no later than on the RTL, in the
  first cycle a row returns, and possibly on another link of least cost;
* a write header of another stream waiting for the same returning row can
  leave later, since stage 2 wins the row (plan, Link choice: "When a release
  and a write compete for a link's last rows or tags in one cycle, the
  release wins");
* HOLD_COUNT is the same, because it counts stage 2 as held;
* a head of a poisoned stream behind a release waiting in stage 2 can be
  dropped or answered before that release leaves; the two are of different
  streams (a same-stream flag is blocked by the released-flag entry and the
  stage 2 compare), and the RTL shows the same when stage 2 waits for a link
  gone down.

None of these breaks an ordering rule, the release latency bound (which the
mutant only shortens), or a rate that the plan states: rows taken by releases
are the same in number, and the cases where a write header waits are those the
plan lists (no eligible link, or a release taking its only link). The one
internal property that the mutant breaks, that stage 2 waits only after a link
went down, has no port of its own. The mutant is taken as not visible at the
ports, and no test was written.

The mutant copy reports how often it pops a head that the RTL would not. On
the bench's runs with the tb of main::

    release_mix   BENCH PASS  1000.0 transfers per 1000 cycles with releases (RTL 1000.0)
                  MUTANT 9 summary: 0 pops only the mutant takes, 0 cycles of stage 2 waiting
    short_writes  BENCH PASS  750.2 and 503.7 per 1000 cycles (RTL the same)
                  MUTANT 9 summary: 0 pops only the mutant takes, 0 cycles of stage 2 waiting
    ordering      BENCH PASS
                  MUTANT 9 summary: 0 pops only the mutant takes, 0 cycles of stage 2 waiting

All twelve runs of ``make bench`` (the combined run with its power-up
plusarg, ``errors`` with its parity plusargs) pass on the mutant 9 copy, and
each prints ``0 pops only the mutant takes, 0 cycles of stage 2 waiting``.
So the bench never reaches the condition (link 3 without a row while it is the
only link with the head's tag or credits); it needs link 3 saturated by writes
while the other links lack tags or read credits. A directed case could make it
happen, but by the reasoning above it would only show a release earlier and a
write of another stream later, which no requirement forbids; a check on that
would pin the RTL's timing rather than the specification. Note, as an aside
that was reasoned and not run: on the RTL a held request whose only link is
saturated by one-beat writes can wait until the writes stop, because the
header in stage 2 takes each returning row first (``rows[l] > header_beats``
is never reached). The mutant removes that wait on link 3.


Result
------

=========================================  ==============  ==================================
figure                                     before          after
=========================================  ==============  ==================================
survivors at pob_top (all modules)         3, 9            9, judged not visible at the ports
``stale_fences`` part 4 on the RTL         (none)          BENCH PASS
``stale_fences`` part 4 on mutant 3        (none)          BENCH FAIL at 5,374.4 ns
``make bench``, twelve runs on the RTL     12 of 12        12 of 12, 43 s
=========================================  ==============  ==================================

No run was added: the step is part 4 of ``stale_fences`` inside the twelfth
run, which now takes 6.9 s. ``make bench`` on the RTL with this testbench::

    bench workload       PASS    3.2 s
    bench ordering       PASS    2.8 s
    bench short_writes   PASS    2.8 s
    bench reset_each     PASS    4.5 s
    bench reset_min      PASS    5.3 s
    bench link_abort     PASS    2.8 s
    bench errors         PASS    4.0 s
    bench wrap           PASS    1.8 s
    bench release_mix    PASS    2.1 s
    bench reads          PASS    2.8 s
    bench registers      PASS    4.2 s
    bench reset_core_alone,stale_fences,hold_count,latency_max,state_reads,read_overflow PASS    6.9 s

The tool's own mutant draw has not been run with this testbench, and the
mutant 3 copy was run on part 4 alone.
