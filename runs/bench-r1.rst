Marker spacing and the transmit FIFO reset from a random start
==============================================================

Two faults that extra seeds and the gate-level runs of sign-off had shown are
settled here, on the RTL of commit 8a073fe.

Marker spacing
--------------

``reset_min`` failed at ``+seed=11`` and ``+seed=21`` (2 of 48 extra seeds). A
trace of the deskew heads showed the cause: ``cfg_enable`` rose between the
arrival of one marker on the early lanes and on the late lanes, the late lanes
held that marker for up to 12 core cycles, and the next marker, 9 or 10 word
positions later, reached the early lanes first, so deskew paired two different
markers::

    DSK 1486047 al=0 v=1111 pop=1111 t=1/1/12/0 found=1   pairs 728 (lane 1) with 737
    DSK 1504895 al=1 v=0010 t=0/0/12/0 lost=1             lane 1's own 737 times out
    6723.3 ns ERROR link 2 stays in state 2 (up 0, usable 0), waiting for 1

The interface document gave the largest marker spacing (64 flits) but no least
one, and no deskew can tell two markers apart that come closer than its hold
window plus the lane skew. The Link receive format section now states that
consecutive markers stand at least 16 word positions (32 ns) apart and that the
lanes arrive at most 6 ns apart, against the 12 core cycles (14.1 ns) that
deskew holds a marker. The bench's link partners now space markers 16 to 41
word positions apart instead of 9 to 41. A hold limit of 8 cycles would allow
markers 9 word positions apart; the partition's RTL was left as it is.

Transmit FIFO reset from a random start
---------------------------------------

Every gate-level run of sign-off failed from a random start (runs/bench-g1.rst).
``pob_fifo_reset`` entered HOLD, the one state that clears the pointer, only
from RUN, so a half that started up in SETTLE_FIRST, SETTLE_SECOND or CLEAR
never cleared its pointer during the reset. CLEAR now goes back to HOLD while a
reset is in effect, and the top's checks are armed only after two edges of
reset.

Results
-------

``make bench BUILD=build/mainbench`` on the tree of commit 8a073fe with the new
partner spacing, then single runs of the same binary:

==============================================================  ============  ============
runs                                                            before        after
==============================================================  ============  ============
the eleven runs                                                 11 of 11      11 of 11
``reset_min`` at ``+seed=1`` to ``48``                          46 of 48      48 of 48
each run from a random start (``+verilator+rand+reset+2``),     0 of 33       33 of 33
seeds 1 to 3
==============================================================  ============  ============

The "before" figures are from runs/bench-a1.rst and runs/bench-g1.rst. The
partition's mutant 0 (hold limit 12 to 14 cycles) still survives: with the
stated spacing it changes nothing at the ports, since 14 cycles (16.5 ns) plus
the skew stay below 32 ns. The netlists with the FIFO fix are checked by the
next sign-off run of the partition, not here.
