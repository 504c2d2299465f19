Workload stalls fixed in the link choice
========================================

The ``workload`` run of the bench accepted 999.5 transfers per 1000 cycles on
commit 9e1ac1d, against the specification's goal of 1000, and it fell short at
the seed of every one of the eleven runs (999.4 to 999.9, ``+seed=N`` with the
seed that each run name gives). Record ``bench-w1`` had placed every stall on
a 7- or 8-beat write header that found no link with rows for the whole write.

Cause
-----

A private copy of ``pob_split`` and ``pob_tracker``, not committed, printed
each link choice and each cycle in which stage 2 held, and each cycle in which
a tracker held a transmit credit back. At the workload's own seed the run had
five stall cycles::

    8475000 HELD fence=0 nolink=1 hq=0 len=8 rows=7,7,3,4 load=34,35,26,28 rel=0000
    11991000 HELD fence=0 nolink=1 hq=0 len=8 rows=4,12,7,5 load=37,35,38,38 rel=0010
    12330000 HELD fence=0 nolink=1 hq=0 len=8 rows=7,4,12,7 load=31,35,29,34 rel=0100

Three of them (the first line and the two cycles after it) had no link with 8
free rows. The choices before them sent writes by outstanding beats to links
whose FIFO held more rows than another's, because outstanding beats also count
beats that have left the FIFO and wait at the far end (80 to 120 ns in the
bench). The other two cycles had one link with 12 rows, and a release took it
although the other links had rows for the release. The trackers held a credit
back in 25 single cycles of the run, none within 300 cycles of a stall, so the
credit hold was not the cause.

Fix
---

The choice now compares a cost per link, the outstanding beats plus two for
each transmit row in use, registered a cycle behind the counters. A release no
longer takes the only link that is eligible for a write header waiting in
stage 2 when another link is eligible for the release. The rule that a write
only goes to a link with rows for the whole request is unchanged.

Other choices were tried on the same debug copy before the fix (stalls in the
workload at the eleven seeds of the bench, and at 80 further seeds):

=========================================  ==============  =============================
choice                                     11 bench seeds  other runs
=========================================  ==============  =============================
outstanding beats (before)                 0 at 1000       
outstanding beats, release avoids          1 at 1000       
most free rows first                       10 at 1000      ``short_writes`` fails: 3 of
                                                           10 writes to a rejoined link
most free rows first, release avoids       11 at 1000      ``short_writes`` fails
beats + 2 x rows in use, release avoids    11 at 1000      all runs pass
beats + 4 x rows in use, release avoids    10 at 1000      
=========================================  ==============  =============================

``short_writes`` checks that ten one-beat writes all go to a link that has
just rejoined while the others hold 40 beats each, which a choice by rows
alone breaks. With weight 2 the rejoined link's cost stays below 40 for all
ten. Passing each transmit credit straight through the tracker, which saves a
cycle of the row loop, was tried as well. With the issue path of commit
9e1ac1d it stopped ``release_mix`` from ever placing a release header inside a
write on its single link, so it was kept out of this fix.

Results
-------

``make bench``, run on the commit of this fix and again on the RTL of run
``top-s3``:

================================  ===============  ===============  ===============
figure                            9e1ac1d          this fix         ``top-s3``
================================  ===============  ===============  ===============
``workload``, its own seed        999.5, fails     1000.0           1000.0
``workload``, the 11 bench seeds  0 at 1000        11 at 1000       11 at 1000
``workload``, seeds 1 to 40                                         39 at 1000,
                                                                    one 999.9
``short_writes`` figure           765.8            770.8            768.5
``reads`` figure                  255.0            258.5            262.2
runs passing                      10 of 11         10 of 11         10 of 11
================================  ===============  ===============  ===============

::

    bench workload       PASS    2.4 s
    bench reset_min      FAIL    3.3 s     21371.8 ns ERROR link 1: data flit outside a write
    FIGURE accepted_beats_per_kcycle 1000.0

``reset_min`` fails on both later commits in its last step, all resets
together, 1.4 ns after they are requested. A private copy of the bench's
partner printed each flit: the partner took flits 0 to 4 of a 7-beat write and
then found its open write cleared before flit 5, with no reset yet applied to
the partition. Only ``partner_reset_request`` clears it, which only
``enable_links`` sets. ``wait_resets_done`` samples the reset flags at the
first core clock edge, where the fabric process sets ``core_in_reset`` at the
same edge and the lane, transmit and register drivers act only on later edges
of their own clocks, so it can return before any reset has begun. The test
then enables the links and resets the partner models while the partitions are
still sending. The RTL of 9e1ac1d fails the same way at ``+seed=3``, ``7`` and
``9``, and passed at its own seed only because the step started at another
clock phase. The fix belongs in ``wait_resets_done``, which should wait for each
reset to start before it waits for the resets to end.

At other seeds ``reset_min`` also shows an abort that never ends (``link 1
stays in state 3`` at ``+seed=1`` here, link 0 at ``+seed=2`` on 9e1ac1d). A
debug print showed the outstanding-read table of that link in the middle of
a response, waiting for beats that the partition had emptied when its link
left ACTIVE, so the abort waits for the table forever. Filling the missing
beats was tried and broke the bench's rule that a response keeps one status,
so it was taken out again.

Not checked
-----------

The workload holds the released-flag table near 70% of its rate (one flag in
20 transfers against one in 13.6 cycles). In 2 of 160 further seeds the hold
queue filled for a few hundred cycles with the cost choice, while the choice by
outstanding beats showed no such fill in 80 seeds. The bench's seeds do not
show it.
