Top with a port-buffer strip and a wider band under the SRAMs
=============================================================

Run ``top-p6`` took the netlist of ``top-r8`` (``build/t8/pob_top/synth.v``,
frozen RTL) from the floorplan through the tree, shift hold and global route
stages in ``build/fp`` at five threads, on the views of the partition of
record (``link-f5``). Detailed routing was not run. The floorplan is that of
commits a0d7e0f to eaef2ca.

.. image:: top-p6.png

Causes
------

**No row for a port buffer.** The four partitions stood on the core's south
edge, so each of the 1,088 lane and transmit ports (the 1,068 data, control
and reset ports and the 20 lane and transmit clocks) met its partition pin
through a bare wire. Sign-off's port-buffer rule failed on all of them
(``so-top-4``).

**The band under the SRAM stacks was full.** The write trackers and the
centre stack stood 10.8 um above the partitions. The issue bus runs from the
centre to the north pins of all four partitions, so every bit crosses the
centre stack's columns, and in the SRAMs only M6 of the horizontal layers is
free. The global route of ``top-r10`` (the placement of ``top-r8`` with the
current flow) filled M6 in that band, and 239 nets had a guide box more than
40 um larger in half-perimeter than their pins' box. 221 of them reach above
y = 170 um, over the top of the stacks. ``top-r8``'s own global route had 341
such nets, and at least 221 of them are the issue bus: 130 end on ``iss_data``
pins of all four partitions, and 91 more are named ``bus_data`` and span the
same 310 um of partition pins.

Horizontal guides crossing vertical cuts in the band (y 116.64 to 127.44 um)
of ``top-r10``'s global route, against the band's raw tracks on M2, M4 and M6
(670 before the 25% adjustment and the M6 straps):

=======  =====  =====  =====  =====
x (um)   M2     M4     M6     total
=======  =====  =====  =====  =====
100      146    120    94     360
180      152    145    106    403
220      140    142    98     380
300      140    133    99     372
=======  =====  =====  =====  =====

M6 carries about 100 guides at every cut between x = 100 and 320 um, which
is all that the adjusted layer holds there after its straps.

Fixes
-----

The partitions now stand on a strip of four rows (1.08 um) above the core's
south edge. The top row is cut under the partitions, so that the top's rails
keep a row clear of the partition boundary, and the other three hold one
``BUFx4`` per port, placed by the floorplan at the free sites nearest its port
and fixed there. The port nets are do-not-touch and placement holds the
buffers, so repair neither resizes nor removes them. The clock ports get the
same cell, which is the smallest of the clock tree's buffers, so a lane's
data and its clock keep the delay they had at the pin. The tree builder
leaves these one-sink nets alone (``CTS-0041``). One row cannot hold a
partition's 272 buffers (102.8 um of cells under a 92.88 um partition), and
the die height moves in steps of 1.08 um, so the strip costs one step.

The SRAMs now stand 16.2 um above the partitions instead of 10.8 um. Trackers
and the hold queue move up together, and the fence banks keep 4 um above the
hold queue, which leaves 14.5 um above the centre columns for the fabric port
registers. The die grows from 228.96 to 234.36 um (93,273 to 95,473 um2,
within the 95,500 um2 goal).

The macro keep-outs of 2 um are placement blockages over the free sites
only. A blockage over a fixed tap or port buffer failed the placement check
in the first try of this run (``DPL-0004``, 1,218 cells). The run's global
placement was made with the earlier blockages, and the committed ones were
then written into its database before stitching, which leaves no free site
unblocked that was blocked before.

Results
-------

=====================================  ======================  ======================
figure                                 before                  ``top-p6``
=====================================  ======================  ======================
die                                    407.376 x 228.96 um     407.376 x 234.36 um
die area                               93,273 um2              95,473 um2
lane and transmit port buffers         0                       1,088 (within 0.30 um)
placed setup WNS, hold (``top-r6``)    +1.4, -15.9 ps          +2.5, -15.8 ps
placed instances, utilization          52,852, 57.0%           54,173, 55.8%
tree setup WNS, hold (``top-r10``)     -48.4, -1.9 ps          -4.1, -2.1 ps
=====================================  ======================  ======================

Global route of ``build/fp`` against that of ``top-r10`` (the same netlist
and flow on ``top-r8``'s placement). A detour is a net whose guide box
exceeds its pins' box by more than 40 um in half-perimeter:

=====================================  ======================  ======================
figure                                 ``top-r10``             ``top-p6``
=====================================  ======================  ======================
nets with a detour over 40 um          239                     164
of them reaching over the stacks       221 (above 170 um)      150 (above 175 um)
sum of the detours                     14,718 um               9,295 um
total overflow, extra iterations       0, 11                   0, 14
wirelength                             1,018,548 um            989,832 um
M6 and M7 demand                       282,375 and 50,253      251,066 and 28,767
setup WNS after the first route        -69.6 ps                -28.2 ps
WNS and hold after repair and balance  -101.3, -26.7 ps        -41.4, -66.5 ps
=====================================  ======================  ======================

Horizontal guides now crossing the cuts of the band (y 117.72 to 133.92 um,
1,006 raw tracks):

=======  =====  =====  =====  =====
x (um)   M2     M4     M6     total
=======  =====  =====  =====  =====
100      209    186    137    532
180      234    221    156    611
220      204    203    140    547
300      189    186    145    520
=======  =====  =====  =====  =====

The band now carries about 150 more nets at every cut, but M6 is again at
about 140 to 156 guides, near what the adjusted layer holds there, and 150 nets
of the issue bus still go over the stacks. The wider band removed a third of
the detours, not all of them.

Lane inputs and transmit outputs at placement, timed against the
partition's view with the lane and transmit clocks propagated
(``estimate_parasitics -placement``, the same session on both databases):

=====================================  ======================  ======================
figure                                 ``top-r8`` placed       ``top-p6`` placed
=====================================  ======================  ======================
lane input setup slack, SS             +1,003.5 ps             +995.4 ps
lane input hold slack, FF              +102.8 ps               +102.1 ps
transmit output setup slack, SS        +700.1 ps               +652.1 ps
transmit output hold slack, FF         +113.4 ps               +137.7 ps
lane data, port to partition pin, SS   1.5 to 3.6 ps           32.1 to 34.2 ps
transmit data, pin to port, SS         0.4 ps                  35.5 ps
clocks, port to partition pin, SS      3.9 to 8.8 ps           26.8 to 38.3 ps
=====================================  ======================  ======================

The data figures are those of the worst path of each clock. The clock figure
is from ``report_clock_latency`` on link 0's five clocks and
``link3_rx_clk_0``, early and late with the 5% derates. A lane path at SS::

   800.0  800.0 v input external delay
     1.3  801.3 v link0_rx_data_1[5] (in)
    32.8  834.1 v port_link0_rx_data_1_5_buffer/Y (BUFx4_ASAP7_75t_L)
     0.1  834.2 v u_link0/rx_data_1[5] (pob_link)
    29.7 2029.1   clock network delay (propagated)
   995.4          slack (MET)

``signoff run signoff/pob_top.toml --early build/fp/pob_top/placed.odb``
gives PASS for lock, placement (taps on all 45,420 cells), exceptions,
constrained and sdc, and SIGNOFF PARTIAL as an early run does.

The floorplan check (``make check-floorplan-top``) passes its 58 items on the
placed database, among them::

   PASS partitions_south: all four at y 2.160 um, on a 1.080 um strip above the core's south edge (0.27 to 5.4)
   PASS port_buffers: 1088 lane and transmit ports each meet one buffer in the strip, at most 0.30 um from the port (2.0)
   PASS strip_cells: only port buffers and taps under the partitions

``make check-floorplan-top-fails`` removes the buffer of
``link2_rx_data_1[7]`` and sees the check fail on it. On ``top-r8``'s placed
database the check fails ``partitions_south`` (no strip) and
``port_buffers`` (1,088 of 1,088 ports meet the partition directly).

Not checked
-----------

Hold after the repair and branch balance at global route is -66.5 ps at FF
(-57.3 ps at SS), on hold-queue scan enables
(``u_order.u_holdq.next_entry[60]$_DFFE_PP_/SE``) among others, against
-26.7 ps on ``top-r10``. Its cause was not traced. Detailed routing, extraction, the setup ECO and a whole sign-off run were not
run, so the port-buffer rule itself has not been judged by ``signoff``. The
strip's M6 strap has no via to M5 at 74 places (``PDN-0110``), and the strip's
rails are fed through the channels, which was not checked for drop. The
flow's placement step for the top's partition nets (``global_place.tcl``) now
finds no net to protect, since each port net meets its buffer. The plan's
floorplan section still describes the partitions on the south edge.
