Bench from a random start
=========================

Sign-off's gatesim check of ``pob_link`` runs the top's bench with the four
partitions as the synthesized and as the final netlist, from random register
states at seeds 1 to 3 and from all ones. In the second sign-off run of the
partition (output ``so_link2``) every run from all ones passed, and every run from a random start failed, on both
netlists alike. At seeds 1 and 3 the top's link allocation check stopped the
run some 19 ns after ``core_rst`` fell::

    [37000] %Error: pob_alloc.sv:147: Assertion failed in pob_tb.dut.u_order.u_alloc.g_check[0]: 'assert' failed.

That check holds a link's free transmit rows at 16 or less, so a partition
had returned a transmit credit for a row that it never received. At seed 2 a
check of the top fired at the first clock edge::

    [1000] %Error: pob_top.sv:319: Assertion failed in pob_tb.dut: 'assert' failed.

The RTL bench, built as ``make bench`` builds it and run with
``+verilator+rand+reset+2 +verilator+seed+N``, fails in exactly the same
places at the same times, so the netlists are not the cause. The bench's
resets keep the documented minimums (``reset_min`` holds ``core_rst`` for 16
core cycles and each ``tx_rst`` and lane reset for 8 of its own cycles), and
the top's rows count is reset correctly, so neither the bench nor the arming
of the allocation check explains the credits.

Transmit FIFO reset handshake
-----------------------------

A private copy of the bench printed the transmit FIFO of each partition at
every core edge: the state of the core (write) half and of the read half, their
pointer clears, the write and read pointers and the read pointer as the core
half sees it (lap.row), the core half's credited mark, its pending returns and
``sts_tx_credit``. In ``reset_min`` at seed 3, link 1 starts with both halves
in SETTLE_SECOND (state 3). Both go to CLEAR (4) and stay there while every
reset is asserted, so neither ever clears its pointer. The write pointer keeps
its random position, and the read pointer's code decodes to row 10 while its
row register reads 0::

     0.589 core_reset=0 wr_state=3 wclr=0 | tx_rst=1 rd_state=3 rclr=0 | wptr=1.15 rptr=0.0 rnow=0.10 cred=0.11 pend=27 credit=0
     2.945 core_reset=1 wr_state=4 wclr=0 | tx_rst=1 rd_state=4 rclr=0 | wptr=1.15 rptr=0.0 rnow=0.10 cred=1.15 pend=0 credit=0
    24.149 core_reset=0 wr_state=4 wclr=0 | tx_rst=0 rd_state=4 rclr=0 | wptr=1.15 rptr=0.0 rnow=0.10 cred=1.15 pend=0 credit=0
    33.573 core_reset=0 wr_state=0 wclr=0 | tx_rst=0 rd_state=4 rclr=0 | wptr=1.15 rptr=0.0 rnow=0.10 cred=1.15 pend=0 credit=0
    34.751 core_reset=0 wr_state=0 wclr=0 | tx_rst=0 rd_state=4 rclr=0 | wptr=1.15 rptr=0.0 rnow=0.10 cred=0.10 pend=1 credit=0
    35.929 core_reset=0 wr_state=0 wclr=0 | tx_rst=0 rd_state=0 rclr=0 | wptr=1.15 rptr=0.0 rnow=0.10 cred=0.10 pend=0 credit=1

``core_rst`` falls at the top's pin at 18.8 ns and the partition's own core
reset at 24.1 ns, and the core half enters RUN at 33.6 ns. During core reset
the core half marks every row up to its write pointer as credited. In the
first cycle after the core half leaves reset, the read position that it sees
differs from that mark, so it counts a freed row and pulses ``sts_tx_credit``
two cycles later. The top's count goes to 17 and the check fires at 37 ns. Had
the run gone on, the read half would have sent stale rows on ``tx`` until its
pointer met the write pointer, and the core half would have returned a credit
for each.

``pob_fifo_reset`` enters HOLD, the only state that clears the pointer, from
RUN alone. A half that starts in SETTLE_FIRST, SETTLE_SECOND or CLEAR (three of
the eight codes of its state register) therefore passes a reset of any length
without clearing its pointer. This breaks the interface rule that each reset
works from any start state. The same module serves the 16 lane buffers, which
can then leave reset with stale words.

The fix returns a half from CLEAR to HOLD while a reset is in effect::

    CLEAR: state_next = in_reset ? HOLD : (leave ? RUN : CLEAR);

During a long reset each half then clears its pointer every four cycles of
its own clock. After the first clear the pointer can no longer move, so the further
clears change nothing, and the handshake at the end of the reset is the same
as before. The fix changes ``rtl/link``, on which the partition's layout
rests, and is not part of this change. It was checked on a copy of the tree.

Check arming
------------

The top's logic takes its reset from two register stages after ``core_rst``,
so the first two values of ``rst`` are themselves random. Every check of the
top was disabled only by ``rst``, and at seed 2 ``rst`` started low while the
slices' poison requests started with two bits set. Each module of the top
with checks now keeps a ``reset_seen`` flag and disables its checks until the
flag is set. A first form set the flag at the first edge with ``rst`` high.
It failed at seeds 8, 11 and 12, where ``rst`` read high at the first edge and
low at the second, and the check of the issue pointer against the unreset
allocation delay line fired at 2 ns::

    [2000] %Error: pob_order.sv:397: Assertion failed in pob_tb.dut.u_order.g_check[0]: 'assert' failed.

The flag is now set once ``rst`` has been high at two edges in a row. When
both random values are high, the genuine reset follows them at once, so the
checks are never armed while ``rst`` is low and the design is still random.
The flags have initial values of 0, because a random start would
otherwise fill them too. This replaces the flag that the scan engine already
had, which had no initial value. Sign-off's synthesis removes the checks, and
the flags with them.

Results
-------

Before is commit 1a61dff. After is this change with the handshake fix above,
on a copy of the tree. Random starts are RTL runs with
``+verilator+rand+reset+2 +verilator+seed+N``.

=====================================  ===============================  ===============================
runs                                   before                           after
=====================================  ===============================  ===============================
11 runs, plain start                   11 of 11 pass                    11 of 11 pass
11 runs, random start, seed 1          0 of 11 (allocation check)       11 of 11 pass
11 runs, random start, seed 2          0 of 11 (check at first edge)    11 of 11 pass
11 runs, random start, seed 3          0 of 11 (allocation check)       11 of 11 pass
4 runs, random start, seeds 4 to 20    not run                          68 of 68 pass
=====================================  ===============================  ===============================

The four runs of the last row are ``reset_min``, ``reset_each``,
``workload`` and ``link_abort``. With only the check arming of this change,
``make bench`` passes 11 of 11. From a random start, ``reset_min`` and
``workload`` at seeds 1, 2, 3, 8, 11 and 12 then all pass the first edges and
fail in the allocation check, at 37 ns and at 47 or 48 ns.

Sign-off's gatesim check was not run again, and the partition was not
synthesized with the handshake fix, so the netlists still carry the fault.
Sign-off's bench, coverage and mutants checks were not run on this change.
