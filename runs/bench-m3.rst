Partition mutants after the deskew fix
======================================

The partition's own draw (``signoff run signoff/pob_link.toml --only
lock,design,bench,mutants -j 2``) on commit 7053009, which has the deskew fix
of ``bench-m2``, drew the same 30 mutants as before and left the same five::

    OPEN  mutants      1 of 2 items passed, 692 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 0 (all): rtl/link/pob_link_deskew.sv:36: bit 1 of 'timer[lane]' inverted in
                  'timer[lane] == TIMER_BITS'(HOLD_LIMIT)', in the logic of u_deskew.timeout
            note: survivor 2 (all): rtl/link/pob_fifo_reset.sv:44: u_tx.u_read_reset.leave stuck at 1
            note: survivor 8 (all): rtl/link/pob_link.sv:159: u_decode.enable stuck at 1
            note: survivor 23 (all): rtl/common/pob_sync.sv:21: bit 0 of a constant inverted in
                  'stage[STAGES-1]', in the logic of g_lane[2].u_lane.u_read_code_sync.q
            note: survivor 26 (all): rtl/link/pob_fifo_reset.sv:53: u_tx.u_read_reset.leave stuck at 1
                  in 'leave ? RUN : CLEAR', in the logic of u_tx.u_read_reset.state_next

Each survivor was judged against the interface document. Where a check was
written, the bench was built on a copy of ``rtl/`` outside the repository with
the mutant's change made by hand, and the ``errors`` run was compared with the
same run on the unchanged RTL.

=========  ==============================================  ==========================================
mutant     change                                          verdict
=========  ==============================================  ==========================================
8          the decoder's framing survives lost alignment   caught by a new check in ``errors``
           and a low ``cfg_enable``
0          the deskew hold limit is 14 core cycles, not    visible at the ports, see below
           12
2, 26      the transmit FIFO's read half leaves reset      not visible at the ports
           without waiting for the core half
23         lane 2's read pointer reaches the lane side     not visible at the ports
           through one synchronizer stage
=========  ==============================================  ==========================================


Decoder framing (mutant 8)
--------------------------

A read completion that is partly received when the link goes out of alignment
is discarded (interface document, Link receive format). With the decoder's
enable stuck at 1, its framing is no longer cleared while the link is
unaligned or disabled, so the first flits after realignment are taken as the
rest of the cut read. The ``bench-m2`` check cuts its read after at least
half of the data flits, and it passes on this mutant as well.

The new check in ``errors`` sets the link 0 partner to send idles after the
header of an unrequested read completion (tag 201, four beats), resets lane 1
100 ns later, aborts the link, lets the data flits go while the link is down,
and realigns it under write completions outside the window. No beat of the
read may reach the top (ERROR_STATUS[13]) and no receive error may follow
(ERROR_STATUS[8]). On the RTL the run passes::

    15763.3 ns errors: read completion on link 0 cut after its header by a lane reset
    17293.3 ns errors: transmit reset on link 0 while a write waits for a beat
    ...
    BENCH PASS

On the copy with ``.enable(1'b1)`` in ``pob_link`` it fails::

    15763.3 ns errors: read completion on link 0 cut after its header by a lane reset
    17213.3 ns ERROR read completion cut after its header on link 0 reached the top


Transmit read half (mutants 2 and 26)
-------------------------------------

Both mutants make ``leave`` of the transmit side's reset handshake 1, so the
read half goes from CLEAR to RUN as soon as its own reset input
(``tx_rst`` or the forwarded core reset) is low, without waiting for the core
half to drop its flag and acknowledge. ``active`` still needs that reset to
be low, so the read half can only start reading a few transmit cycles earlier
than in the RTL, after the reset has ended.

By then both pointers are already clear, because the minimum lengths of
``tx_rst`` (8 transmit cycles) and ``core_rst`` (16 core cycles) cover the
whole handshake while the reset is asserted (plan, Resets). From clear
pointers both versions send the same rows in the same order, and the mutant
can only send a row a few transmit cycles sooner. Even that needs a row to
arrive within those cycles. The packer drops data-only rows until the next
write header, and a header is steered only to a link that is ACTIVE with
``sts_up`` high, which after a transmit or core reset needs at least the
core half's own exit from reset and, for a link that went DOWN, an abort
and a new enable. A second reset shortly after the first finds both
pointers clear and nothing written. The read half therefore sends no other
flit and returns no other credit, and only the moment at which the halves
leave reset moves, which the specification does not fix.
These two mutants are taken as equivalent at the ports.


Read pointer synchronizer (mutant 23)
-------------------------------------

The lane-side copy of the read pointer is used only to find a full elastic
buffer. One stage fewer shows a freed entry one lane cycle sooner, so the
mutant can keep a word that the RTL drops at a full buffer. The core side
pops every lane at the core clock, faster than words arrive, and holds a lane
only while it waits for the later lanes. The plan (Sizes and margins) gives
the skew that a 10-entry buffer absorbs as 8.1 ns, above the specification's
6 ns, so a buffer is never full under legal input while the link is aligned.
In search a lane can hold an unmatched marker for the whole hold limit, and
the words that can then meet a full buffer follow that marker, which search
discards up to the next marker anyway. Only with markers fewer than about 9
word positions apart could the next marker itself be among them, and there
the RTL's own alignment already fails (see the hold limit below). The mutant
is taken as not testable.


Deskew hold limit (mutant 0)
----------------------------

The deskew lets a lane go from a marker that the other lanes do not show
after 12 core cycles, and the mutant after 14. The interface document allows
any marker spacing up to 64 flits and has the partition align on the first
marker seen on all four lanes. A lane holds a marker alone when search runs
while the other lanes are out of step with it, after ``cfg_enable`` rises
between the early and the late lanes' copies of one marker, or while one lane
is in reset on an enabled link. If the other lanes show the next marker
before the hold ends, the partition aligns on two different markers. The
change is therefore visible at the ports, for markers fewer than about 11
word positions apart.

A check was tried in ``errors``. It fixed the marker spacing of one link's
partner, held that link's earliest lane in reset for 200 lane cycles, enabled
the link during the reset, and then sent four writes over it. The spacing was
picked from how far the earliest lane ran ahead alone, and came out at 8 words on
link 1 (lanes at 3.90, 3.10, 5.50 and 3.48 ns). Both the mutant and the RTL
failed::

    17293.3 ns errors: lane 1 of link 1 restarted while enabled, a marker every 8 words
    18823.3 ns ERROR link 1 misread completions after its lane 1 restarted (ERROR_STATUS 00000200)   (mutant)
    23293.3 ns ERROR link 1 stays in state 2 (up 0, usable 0), waiting for 1                        (RTL)

A trace of the RTL's deskew on a copy of the bench shows the cause. While
lane 1 is in reset, the other three lanes each hold every marker for 13
cycles, and the markers come every 13.6 cycles. When lane 1 returns, lane 2,
the latest, still holds the previous marker in its twelfth cycle as the other
three show the next one, and search takes that as alignment::

    18279.615 DBG act 1111 valid 1111 marker 1111 ctrl 1111 timer 0 1 12 0 run 1 aligned 0 found 1 lost 0 pop 1111 en 1
    18294.929 DBG act 1111 valid 1110 marker 1110 ctrl 1111 timer 0 0 12 0 run 1 aligned 1 found 0 lost 1 pop 0000 en 1

By the same reasoning, not run, it also happens after ``cfg_enable`` rises
inside a marker. It needs a
marker period shorter than the hold (13 core cycles, 15.3 ns) plus the lane
spread (up to 6 ns), that is, markers fewer than 11 word positions apart. The
bench's partner spaces markers 9 to 41 word positions apart. The check was
not committed, because it fails on the RTL for a spacing that the interface
document allows but that the design cannot absorb, and the specification has
to give the smallest marker spacing first. A check that catches this mutant
and passes on the RTL is possible once that is settled (a spacing near the
bound, with a lane pattern that leaves 13 to 14 cycles between the late
lanes' previous marker and the early lane's next one), but it sits within a
word position or two of the spacings at which the RTL fails. The mutant stays
a survivor, and the spacing stands in ``signoff/pending``.


Result
------

The draw on commit 67c5b49 caught 26 of 30 in 500 s at two threads, and 20 of
20 in control logic::

    FAIL  mutants      2 of 3 items passed, 500 s
            fail pending/all: nothing fails under the pending row pob_link:mutants:all: remove the row
            note: survivor 0 (all): rtl/link/pob_link_deskew.sv:36: bit 1 of 'timer[lane]' inverted ...
            note: survivor 2 (all): rtl/link/pob_fifo_reset.sv:44: u_tx.u_read_reset.leave stuck at 1
            note: survivor 23 (all): rtl/common/pob_sync.sv:21: bit 0 of a constant inverted ...
            note: survivor 26 (all): rtl/link/pob_fifo_reset.sv:53: u_tx.u_read_reset.leave stuck at 1 ...

Its only failure was the pending row, which has been removed. The same draw
on the commit that removes it passes::

    PASS  mutants      2 of 2 items passed, 534 s

====================  ===============  ===============
figure                commit 7053009   commit 67c5b49
====================  ===============  ===============
caught, all           25 of 30 (83%)   26 of 30 (87%)
caught, control       20 of 20         20 of 20
survivors             0, 2, 8, 23, 26  0, 2, 23, 26
draw time (2 threads) 692 s            500 s
====================  ===============  ===============

``make bench`` on commit 67c5b49 passes all eleven runs in 34 s together
(``errors`` 4.0 s). The tried check and the trace ran only at the ``errors``
run's own seed. Not checked here: other seeds of the bench, the top's own
mutant draw, and the bench on the netlists. The reasoning for mutants 2, 26
and 23 has not been put to a proof. The read-completion buffer offers each
beat as soon as it is stored, while the interface document (Issue rows and
credits) says that a read's beats are offered only when the whole read is in
the buffer; this was seen in the RTL source and not run.
