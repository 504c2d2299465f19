======================
Ruteng-POB integration
======================

``pob_top`` is placed in the die as one hard macro, once in each quadrant.
It contains its own logic, eight SRAMs and four ``pob_link`` partitions
(``u_link0`` to ``u_link3``) standing side by side on a strip of port
buffers along its south edge, each facing its link PHY. The fabric and
register ports are on the north edge, and the lane and transmit ports of the
four links are on the south edge. You get its layout, abstract, timing
views, netlist, parasitics and constraints as described in *Hand-off views*.

The figures on this page come from ``release-4`` unless the text names
another run. That is a ``make signoff`` run from a fresh clone of commit
eef4391, which builds both levels to GDS in one empty build folder, signs
each off and runs the project's own checks on the final layouts. The top's
final layout is its routed layout after a closing ECO, fill and extraction.
The ECO repairs hold in ``shift`` on the routed extraction and splits slow
long nets with buffers (3 hold buffers and 13 buffers on six nets in its
log), and it routes with no violation. The partition's sign-off run in
``release-4``, ``so-link-12``, gives SIGNOFF PASS with the release bars. The
top's, ``so-top-11``, gives SIGNOFF PASS with the release bars, and the run
passes as a whole. It is the build of release 1.0.

The flow's own timing of the final extraction, in ``func`` alone, gives the
following. It is not a sign-off result.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pob_top`` (``release-4``)
     - ``pob_link`` (``release-4``)
   * - Setup WNS at SS
     - +15.2 ps
     - +12.9 ps
   * - Hold WNS at FF
     - +5.3 ps
     - +5.2 ps
   * - Hold WNS at SS
     - +10.9 ps
     - +7.3 ps
   * - Cells
     - 60,981
     - 29,135
   * - Cell area
     - 52,947.5 um2
     - 5,995.2 um2
   * - Utilization
     - 56.5%
     - 58.3%
   * - Router violations
     - 0
     - 0
   * - Slew, capacitance and fanout violators in the final report
     - none
     - none

In ``so-link-12`` the partition's worst slack over both modes at SS, TT and
FF is +9.0 ps for setup and +3.4 ps for hold.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (``release-4``)
   * - Die
     - 407.376 x 234.36 um (95,472.6 um2), origin at the south-west corner
   * - Core
     - inset 1.728 um at the west and east edges and 1.08 um at the south
       and north edges
   * - Port-buffer strip
     - y = 1.08 to 2.16 um over the width of the core, four rows with one
       ``BUFx4_ASAP7_75t_L`` beside each of the 1,088 lane and transmit
       ports. The row under the partitions is left empty.
   * - Partitions
     - 92.88 x 115.56 um each, R0, south-west corners at
       x = 1.728 + 103.68 N um and y = 2.16 um, 10.8 um channels
   * - SRAMs
     - from y = 133.92 um, 16.2 um above the partitions (see SRAMs)
   * - Routing layers
     - M1 to M7 used by the top, M1 to M6 inside the partitions, M8 and
       above free

The pins lie on the top's edges as follows. The north group is spread over
x = 81.6 to 325.7 um, in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Pins
     - Edge
     - Layers
     - Position
   * - ``fab_rsp_*``
     - north
     - M3, M5
     - x = 81.6 to 165.0 um
   * - ``reg_*`` (``reg_clk`` at x = 170.6 um)
     - north
     - M3, M5
     - x = 165.3 to 191.4 um
   * - ``core_rst``, ``core_clk``
     - north
     - M3, M5
     - x = 191.7 and 192.0 um
   * - ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - north
     - M3, M5
     - x = 192.3 to 205.4 um
   * - ``fab_req_*``
     - north
     - M3, M5
     - x = 205.7 to 325.7 um
   * - ``linkN_rx_clk_L``, ``linkN_rx_rst_L``, ``linkN_rx_data_L``,
       ``linkN_rx_ctrl_L``
     - south
     - M3
     - Straight below the partition's own lane pins. Each lane's group lies
       in its quarter of the partition's width, with its clock pin in the
       middle.
   * - ``linkN_tx_clk``, ``linkN_tx_rst``, ``linkN_tx_valid``,
       ``linkN_tx_head``, ``linkN_tx_data``
     - south
     - M5
     - Straight below the partition's transmit pins, over the middle half
       of the partition's width, with ``linkN_tx_clk`` at its centre.
   * - ``VDD``, ``VSS``
     - whole outline
     - M7
     - 42 straps of each, see Power grid

Every south pin is joined to its partition pin through its own buffer in
the strip and a few micrometres of wire, clocks included, so the PHY drives
one buffer input on each input pin and each output pin is driven by one
buffer. The pins on M3 and M5 alternate along the north edge and meet the
tracks of those layers. The project's floorplan check (strip, one buffer per
port, pin sides, macro orientation) passes its 58 items on both the placed
and the final database of the top in ``release-4``, and sign-off's
port-buffer rule finds no port without its buffer in ``so-top-11``.


Clocks
======

All clocks are asynchronous to each other. ``core_clk`` enters on the north
edge and passes the core test multiplexer. From there one tree clocks the
top's registers and SRAMs, and a trunk of its own runs to the partitions
with a tap above each. The tap drives both the ``core_clk`` and the
``scan_clk`` pin of its partition on one net, so that in ``shift`` the two
pins see the one clock. ``reg_clk`` enters on the north edge and clocks
only the register port's ``reg_clk`` side. Each lane and transmit clock
enters on the south edge, passes its port buffer and reaches its
partition's pin, where the partition's test multiplexer and its own tree
take it. ``scan_clk`` is used only in ``shift``.

Insertion delay is the arrival of the clock at a register's clock pin after
the edge at the level's clock pin, without source latency, taken midway
between the early and the late arrival as sign-off takes it. Skew is the
spread of these arrivals over the registers of the clock. The figures below
come from the flow's final tree report of each level on its final
extraction, which at the top covers the top's own registers and at the
partition covers its registers from the partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Clock (registers), from
     - Figure
     - SS
     - TT
     - FF
     - Layout
   * - ``core_clk`` (6,706), from the top's pin
     - mean
     - 511.3 ps
     - 374.4 ps
     - 294.4 ps
     - ``release-4``
   * -
     - latest
     - 594.0 ps
     - 426.5 ps
     - 331.9 ps
     - ``release-4``
   * -
     - skew
     - 105.8 ps
     - 71.4 ps
     - 54.8 ps
     - ``release-4``
   * - ``reg_clk`` (76), from the top's pin
     - mean
     - 155.8 ps
     - 112.8 ps
     - 88.3 ps
     - ``release-4``
   * -
     - latest
     - 157.0 ps
     - 114.4 ps
     - 90.2 ps
     - ``release-4``
   * -
     - skew
     - 2.6 ps
     - 3.4 ps
     - 4.1 ps
     - ``release-4``
   * - ``core_clk`` (8,942), from the partition's pin
     - mean
     - 250.4 ps
     - 181.2 ps
     - 141.3 ps
     - ``release-4``
   * -
     - latest
     - 271.5 ps
     - 200.8 ps
     - 159.2 ps
     - ``release-4``
   * -
     - skew
     - 42.6 ps
     - 33.3 ps
     - 27.9 ps
     - ``release-4``
   * - ``rx_clk_L`` (434 or 435 each), from the partition's pin
     - latest
     - 178.4 to 191.8 ps
     - 127.9 to 137.2 ps
     - 97.8 to 106.0 ps
     - ``release-4``
   * -
     - skew
     - 59.3 to 64.7 ps
     - 41.9 to 46.1 ps
     - 30.9 to 35.1 ps
     - ``release-4``
   * - ``tx_clk`` (185), from the partition's pin
     - latest
     - 122.8 ps
     - 89.1 ps
     - 69.7 ps
     - ``release-4``
   * -
     - skew
     - 43.0 ps
     - 31.2 ps
     - 24.0 ps
     - ``release-4``
   * - ``core_clk`` over the top and all partitions (42,482), from the
       top's pin
     - latest
     - 587.0 ps
     - 438.3 ps
     - 351.0 ps
     - ``release-4``, flat clock check
   * -
     - skew
     - 92.2 ps
     - 68.9 ps
     - 53.6 ps
     - ``release-4``, flat clock check

The specification limits ``core_clk`` to 100 ps of skew and 595 ps of
insertion over the top and all partitions, and each lane and transmit tree
to 80 ps and 350 ps from the partition's pin. The core limit applies to the
flat figure of the last two rows, which the project's flat clock check
gives. ``make signoff`` runs that check on the final layouts of both levels,
and in ``release-4`` it passes in both modes, with the same skew in
``shift`` as in ``func``. Note that the limit is not judged on the top's own
rows, which measure differently. The flow's report takes each arrival midway
between early and late over the sinks that sign-off's clock procedure lists,
SRAM clock pins included, and gives 105.8 ps of spread at SS, while the flat
check takes the late latency at the 42,482 registers and reads 92.2 ps. The
13.6 ps between them has not been traced to single pins. The lane and transmit
registers behind the partitions' ``scan_clk`` pins (7,692 in all) are not
part of the flat figure, and the partition's rows cover them.

At the top's pins the port buffer and its wire come before each lane and
transmit tree. In the top's final timing reports of ``release-4`` the
partition's lane and transmit clock pins follow the top's pins by 28.7 to
32.0 ps at SS (late arrival) and by 15.6 to 19.8 ps at FF (early arrival),
over the four links. The lane data and ``linkN_tx_rst`` pass the same kind
of buffer.


Port timing
===========

Each port of ``pob_top`` is timed against the budget below for the logic
and wire outside it, with a ``BUFx4_ASAP7_75t_L`` driving every input and
5 fF on every output. A core or register budget counts from the mean clock
arrival over the top's own registers of that clock, which the constraints
take from the layout they are read with (the ``at_mean_arrival`` procedure).
On ``release-4`` these means are the ``core_clk`` and ``reg_clk`` rows
marked mean under Clocks. A lane or transmit budget counts from the clock
edge at the top's pin.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 12 24

   * - Ports
     - Clock
     - Max
     - Min
     - Counted from
   * - ``fab_*``, ``core_rst``
     - ``core_clk``
     - 590 ps
     - 0
     - mean clock arrival
   * - ``reg_*``
     - ``reg_clk``
     - 3.5 ns
     - 0
     - mean clock arrival
   * - ``linkN_rx_data_L``, ``linkN_rx_ctrl_L``, ``linkN_rx_rst_L``
     - ``linkN_rx_clk_L``
     - 800 ps
     - 100 ps
     - clock pin
   * - ``linkN_tx_rst``
     - ``linkN_tx_clk``
     - 800 ps
     - 100 ps
     - clock pin
   * - ``linkN_tx_valid``, ``linkN_tx_head``, ``linkN_tx_data``
     - ``linkN_tx_clk``
     - 900 ps
     - 0
     - clock pin
   * - ``scan_out`` in ``func``
     - every clock
     - 590 ps
     - 0
     - clock pin, paths cut
   * - ``scan_in``, ``scan_out`` and every other port in ``shift`` but
       the clocks, ``test_mode`` and ``scan_en``
     - ``scan_clk``
     - 5.0 ns
     - 0
     - mean clock arrival
   * - ``test_mode``, ``scan_en``
     - none
     - \-
     - \-
     - held at 0 in ``func`` and at 1 in ``shift``

An input delay is the latest and earliest time after the clock at which the
input is valid at the pin, and an output delay is what the logic outside
needs after the pin. In ``func``, ``scan_in`` and ``scan_clk`` are held at
0, and ``scan_out`` carries no data, so its paths are cut once the chains
are stitched. In ``shift`` the lane and transmit clocks are held at 0 and
every lane, transmit, fabric and register port is timed on ``scan_clk``
like the scan ports.

The SDC times each ``linkN_tx_rst`` from its transmit clock pin, as the
table gives. The top's sign-off configuration gives these ports the same
800 ps and 100 ps but keeps its default reference, the mean arrival,
because the installed ``signoff`` rejects a pin reference in a run's lock
check. For the same reason the partition's own SDC counts its ``tx_rst``
from the mean arrival of its transmit tree, 119.2 ps after the pin at SS on
``release-4``. The project's flat timing, which times ``linkN_tx_rst`` from
the pin through the partition's netlist, covers the port (pending row
``tx_rst_budget``). The partition's own budgets, which the top meets inside
its outline, are in *Ruteng-POB interface*, section Partition port budgets.


Resets
======

Every reset is active high and synchronous to its own clock. Each must stay
asserted for at least its minimum length, counted in cycles of its own
clock, and works from any start state when it does. Their timing at the
pins is given under Port timing, and *Ruteng-POB interface*, section Resets,
gives what each does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 40

   * - Reset
     - Clock
     - Minimum
     - Clears
   * - ``core_rst``
     - ``core_clk``
     - 16 core cycles (18.8 ns)
     - all core state of the top and the partitions, every link DISABLED
   * - ``linkN_rx_rst_L``
     - ``linkN_rx_clk_L``
     - 8 lane cycles (16.0 ns)
     - lane L of link N, which goes DOWN
   * - ``linkN_tx_rst``
     - ``linkN_tx_clk``
     - 8 transmit cycles (16.0 ns)
     - the transmit side of link N, which goes DOWN
   * - ``reg_rst``
     - ``reg_clk``
     - 4 register cycles (40 ns)
     - the register handshake alone, core registers kept

After ``core_rst`` the top holds ``fab_req_ready`` low while it clears the
fence table (256 core cycles), and every link stays DISABLED until software
enables it through LINK_ENABLE. Register accesses work as soon as core reset
ends. A lane or transmit reset takes its link DOWN, and the link is used
again only after software has aborted and re-enabled it.


Scan
====

The block has 20 scan chains of ASAP7 scan flip-flops. These drive only
``QN``, so a chain with an odd number of flip-flops inverts. A chain passes
from one clock tree to the next through a lockup latch (``scan_lockup_*``),
which is transparent while the clock of the tree it leaves is low. The
table gives the chains as the stitch reports of ``release-4`` list them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 10 32 14

   * - Chain
     - Owner
     - Flip-flops
     - Lockup latches
     - Clock trees (flip-flops)
     - Output
   * - 0
     - top
     - 1,695
     - 0
     - ``core_clk``
     - inverted
   * - 1
     - top
     - 1,695
     - 1
     - ``core_clk`` (1,619), ``reg_clk`` (76)
     - inverted
   * - 2
     - top
     - 1,695
     - 0
     - ``core_clk``
     - inverted
   * - 3
     - top
     - 1,696
     - 0
     - ``core_clk``
     - as shifted in
   * - 4N+4
     - link N, chain 0
     - 2,715
     - 2
     - ``core_clk`` (1,847), ``rx_clk_0`` (434), ``rx_clk_1`` (434)
     - inverted
   * - 4N+5
     - link N, chain 1
     - 2,715
     - 1
     - ``core_clk`` (2,281), ``rx_clk_2`` (434)
     - inverted
   * - 4N+6
     - link N, chain 2
     - 2,715
     - 2
     - ``core_clk`` (2,096), ``rx_clk_3`` (434), ``tx_clk`` (185)
     - inverted
   * - 4N+7
     - link N, chain 3
     - 2,715
     - 0
     - ``core_clk``
     - inverted

The 20 chains hold 50,221 flip-flops and 21 lockup latches, so a full load
takes 2,715 shift cycles. ``scan_in[k]`` and ``scan_out[k]`` belong to
chain k. In ``release-4`` the project's scan shift simulation passes on
the top's final netlist with the partition's final netlist in its four
places, shifting 200 bits through every one of the 20 chains.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and the lane and transmit
clocks low, and run ``scan_clk`` at 10 ns. ``test_mode`` makes the test
clock multiplexers at the core and register clock roots and at each
partition's lane and transmit roots select ``scan_clk``. ``scan_en`` is the
scan enable of every scan flip-flop and the test enable of every clock gate.
The port timing in ``shift`` is given under Port timing. In ``func``, hold
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` at 0.

Only ``func`` and ``shift`` are constrained. A capture cycle with
``scan_en`` low on ``scan_clk`` has not been timed.


Power grid
==========

The supply pins are the top's M7 straps, 0.544 um wide at a 9.6 um pitch
over the whole outline: 42 ``VSS`` straps centred at x = 6.528 + 9.6 k um
and 42 ``VDD`` straps centred at x = 9.728 + 9.6 k um. Connect the die's
grid to them from M8. Below them the top has M1 and M2 rails, M5 and M6
straps at a 5.4 um pitch, M6 to M7 vias over each partition and M4 to M5
rings around each SRAM. Each partition has its own M1, M2, M5 and M6 grid
with its supply pins on M6.

The top's M6 straps stand at an offset of 0.27 um, so that the first pair
lies inside the port-buffer strip (``VSS`` at y = 1.206 to 1.494 um, ``VDD``
at 1.590 to 1.878 um) and feeds the strip's rails along its whole width.
Before commit 3752898 the offset was 0.513 um, the strip's ``VDD`` rails
were fed only from the channels between the partitions, and ``so-top-5``
read 7.44% of drop at the east end of the strip on ``top-r11``.

A third of the M7 tracks is kept free for the die's fabric buses. M7 routing
blockages 3.2 um wide start at x = 1.728 + 9.6 k um (k = 0 to 42, the last
cut off by the east edge) and run over the full height of the outline,
clear of the supply straps, and the top routes none of its own wires in
them. On ``release-4`` they cover 2,138 of the 6,365 M7 tracks (33.6%). You
can route vertical fabric buses on M7 in those stripes across the whole
block. The project's routing layer check passes on ``release-4``.

The static drop is shared between the levels because their drops add: 1.5%
of the supply in the top and 0.5% in each partition, 2% per rail in all. The
drop analysis counts 3 mW for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Level
     - VDD
     - VSS
     - Run
   * - ``pob_top``, limit 1.5%
     - 0.77% (5.41 mV)
     - 0.74% (5.15 mV)
     - ``so-top-11``, worst beside the hold queue's SRAMs
   * - ``pob_link``, limit 0.5%
     - 0.29% (2.06 mV)
     - 0.31% (2.19 mV)
     - ``so-link-12``, worst at the input buffer ``input1308`` on the
       north edge
   * - sum, limit 2%
     - 1.07%
     - 1.05%
     - the two worst points added (``make sta-ir``), an upper bound since
       they need not lie above each other

These figures assume ideal supplies at the M7 pins, and the drop in the
die's grid above M7 comes on top of them.


SRAMs
=====

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - Use
     - Macro
     - Count
     - Place
   * - write trackers
     - ``fakeram7_256x32``
     - 4
     - above each partition at y = 133.92 um, MY for links 0 and 1, R0 for
       links 2 and 3
   * - fence banks
     - ``fakeram7_256x34``
     - 2
     - centre column at y = 172.8 um, even bank MY, odd bank R0
   * - hold queue halves
     - ``fakeregfile_128x64``
     - 2
     - centre column at y = 133.92 um under the fence banks, low half MY,
       high half R0

The ASAP7 kit gives these macros a typical Liberty view alone and an
abstract without layout. Every timing figure on a path through an SRAM is
therefore an *estimate*. The constraints derate the SRAM cells by 10% each
way in place of slow and fast views, and sign-off marks those paths as
estimates. The 3 mW per SRAM in the drop analysis is a figure of the
specification, not of the model. The top's GDS refers to the three macros
by name and holds no layout for them, so you must merge the memories' own
layouts when you stream out the die.


What is not signed off
======================

Both levels are signed off with the release bars on ``release-4``
(``so-link-12`` and ``so-top-11``). These items of the
project's pending list remain open:

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Item
     - Open point
     - Run
   * - ``make_signoff_misses``
     - ``make signoff`` passes as a whole in ``release-4``, with SIGNOFF
       PASS at both levels under the release bars and every project check
       passing, but it took 19,527 s (5 h 25 min), over the five hours it
       must fit in. The views you get are built by ``make handoff`` from
       this run's layouts.
     - ``release-4``
   * - ``tx_rst_budget``
     - A tool row. The installed ``signoff`` rejects a pin reference for
       ``tx_rst`` in a run's lock check (see Port timing). Flat timing
       covers ``linkN_tx_rst`` from the transmit clock pin.
     - ``so-link-8``
   * - ``top_mutants_unseen``
     - The top's mutants 96 and 99 survive the bench. Mutant 96 is judged
       equivalent and 99 not visible at the ports.
     - ``so-top-2`` to ``so-top-8``
   * - ``holdq_fill_seeds``
     - The hold queue once filled in 2 of 160 workload seeds. This was not
       reproduced, and the two seeds with the highest peak are kept as a
       test.
     - bench
