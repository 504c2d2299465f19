Read response cut by a link going down
======================================

An abort could hang in ``reset_min`` at some seeds (``+seed=1`` on the RTL of
commit 7053009), with the bench reporting::

    17723.3 ns ERROR link 1 stays in state 3 (up 0, usable 0), waiting for 0

The bench's own seeds do not show it. Over ``+seed=1`` to ``48`` it hung at
seeds 1, 24, 27 and 45.

Cause
-----

A private copy of the bench printed each change of a link's state, its abort
step and its read table (table 1 is ``RD_BODY``, step 0 is ``STEP_SETTLE``)::

    11937.3 ns DEBUG link 1: state 1 step 0 table 1 rdc_valid 0 tag 12 last 0 ready 0 delivered 1 entries 00000001 fab_rsp_valid 1
    11939.6 ns DEBUG link 1: state 2 step 0 table 1 rdc_valid 0 tag 12 last 0 ready 0 delivered 2 entries 00000001 fab_rsp_valid 1
    12629.9 ns DEBUG link 1: state 3 step 0 table 1 rdc_valid 0 tag 12 last 0 ready 1 delivered 2 entries 00000001 fab_rsp_valid 0

The lane reset of the step arrived while the partner was sending a 4-beat
read completion. The partition's read buffer offers each beat as soon as it
is written, so the table had started the response and passed two beats to the
fabric. Once ``cfg_enable`` fell, the partition discarded the rest of the
completion, and the table waited in ``RD_BODY`` for beats that could not come.
The abort's settle step waits for the table to be idle, so it never left
``STEP_SETTLE``. The merge also kept its grant on the link for the whole time,
so the response port stalled for all four links from the moment the link went
down.

The interface document said that the partition offers a read only when the
whole read is in its buffer, and that ``cfg_enable`` low empties the buffer.
The partition's RTL does neither, and a response can therefore be cut after
any beat.

Rule and fix
------------

A response cut this way ends at once, without waiting for the abort, so the
other links keep their response port. The beats that the partition had
received go out with their data and status, and each missing beat goes out
with status 2 and data 0. The response keeps its len_m1 + 1 beats and
``fab_rsp_last`` on the final one, and the abort does not answer the read
again. The interface document now states this under Where requests meet, and
its partition rows describe the read buffer as the RTL builds it.

The link state counts the read port as stopped two cycles after
``cfg_enable`` falls, because the partition registers the enable and a beat
written in that cycle reaches ``rdc`` two cycles later. With the port stopped
and empty, the table fills the rest of a response in progress with status 2,
and a discard in progress ends. This adds two flip-flops and a few gates per
link. A quick ASAP7 mapping of the module alone (Yosys and ABC, LVT at SS, not
the flow's synthesis) gives 687 cells for the read table against 662 before,
and 266 for the link state against 261. A first form of the change mapped to
817 cells for the table, and dropping a redundant clear brought it back.
``make top-read``, Yosys's generic synthesis of the whole top, gives 52,492
cells against 52,324 before, 42 more per link.

Check
-----

``link_abort`` now begins by slowing link 0's partner to one word in twenty,
sending a 4-beat read, and resetting a lane of link 0 once the first beat has
left the response port. It checks that the response ends within 1000 ns with
status 2 beats of data 0 and its full length, that link 1 answers a read while
link 0 is down, that the abort then finishes, and that ERROR_STATUS bit 13
stays clear. The scoreboard accepts a change of status to 2 inside a response
only on a link that the test has taken down. The top shell test expected the
old outcome, with the missing beats fed ten cycles after the link went down,
and now expects the status 2 beats.

The new bench fails on a copy of the old ``rtl/top``::

    489.5 ns link_abort: lane reset on link 0 after beat 1 of read #1 of stream 104
    1583.8 ns ERROR read #1 of stream 104 not answered within 1000 ns

and passes on this fix::

    496.5 ns link_abort: response of read #1 of stream 104 cut after 1 of 4 beats on link 0

Results
-------

Before is the RTL and bench of commit 7053009, and after is commit 36030e6.

==========================================  ==========================  ==========================
figure                                      before                      after
==========================================  ==========================  ==========================
``make bench``                              11 of 11 pass               11 of 11 pass
``link_abort`` with the new check           fails (no answer)           passes
``link_abort``, ``+seed=1`` to ``20``       not run                     20 of 20 pass
``reset_min``, ``+seed=1`` to ``48``        42 pass, 4 abort hangs,     46 pass, 2 fail
                                            2 fail (seeds 11, 21)       (seeds 11, 21)
responses cut in those 48 runs                                          4 (seeds 1, 24, 27, 45)
``make top-shell``                          passes (old step)           passes (new step)
``make order`` release latency              5 cycles                    5 cycles
``make check-release-latency``              5 cycles, passes            5 cycles, passes
``make top-read`` generic cells             52,324                      52,492
``signoff`` bench and coverage              not run                     pass, lines 98.3%,
                                                                        branches 97.3%
==========================================  ==========================  ==========================

The before column ran the old bench, except for the row of the new check,
which ran the new bench on a copy of the old ``rtl/top``. The old bench fails
any change of status inside a response. The four hangs of ``reset_min`` are
exactly the seeds at which the new bench reports a cut response.

``signoff run signoff/pob_top.toml --only lock,design,bench,coverage -j 2``
on commit 36030e6::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        36 of 36 items passed, 192 s
    PASS  coverage     9 of 9 items passed, 197 s
    SIGNOFF PARTIAL pob_top (not signed off): 4 passed; not run: mutants, gatesim, size, ...

The filled beats are now covered. The fill with status 1, for a completion
that the partition ends short, is still never reached.

Not checked
-----------

Seeds 11 and 21 of ``reset_min`` fail in the same way before and after. A link
that is enabled after a core reset (seed 11) or an abort (seed 21) goes DOWN
again about 39 ns later with its read table idle, and the bench waits for
ACTIVE in vain. A second private copy of the bench printed the partition's
status at seed 11::

    1470.7 ns DEBUG link 2: aligned 0 enable 1 lanes 1111 tx 1 up 0 error 000 state 1
    1487.2 ns DEBUG link 2: aligned 1 enable 1 lanes 1111 tx 1 up 0 error 000 state 1
    1506.1 ns DEBUG link 2: aligned 0 enable 1 lanes 1111 tx 1 up 1 error 001 state 1

The link aligns and then loses alignment at the next marker, which is not on
all four lanes at once. Seed 21 shows the same on link 0. Whether the deskew
or the partner model is at fault was not found. The mutant check was not
run, and the top was not synthesized with the flow, so the change in the top's
cell count is the estimate above. A response that the partition ends early
with its last beat, which the table fills with status 1, is not covered by
this rule or by the bench. The plan's section on the partition's receive path
still describes a read buffer that holds a whole read and is emptied while
``cfg_enable`` is low. The fix also holds for such a partition, but its timing
of the stopped port would need checking again.
