======================
Ruteng-POB integration
======================

``pob_top`` is placed in the die as one hard macro, once in each quadrant.
It contains its own logic, eight SRAMs and four ``pob_link`` partitions
(``u_link0`` to ``u_link3``) standing side by side along its south edge, each
facing its link PHY. The fabric and register ports are on the north edge,
and the lane and transmit ports of the four links are on the south edge. You
get its layout, abstract, timing views, netlist, parasitics and constraints
as described in *Hand-off views*.

The figures below come from the best routed layouts, unless a row names
another run: the top of run ``top-r8`` (layout with its setup ECO, whole
sign-off run ``so-top-4``, flat checks in ``checks-4``) and the partition of
run ``link-f5`` (sign-off run ``so-link-6``). The top is not signed off (see
What is not signed off), and every top-level figure can move in the next
layout (see Changes after top-r8).


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value (``top-r8``)
   * - Die
     - 407.376 x 228.96 um (93,273 um2), origin at the south-west corner
   * - Core
     - inset 1.728 um at the west and east edges and 1.08 um at the south
       and north edges
   * - Partitions
     - 92.88 x 115.56 um each, R0, south-west corners at
       x = 1.728 + 103.68 N um and y = 1.08 um, 10.8 um channels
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

Each south pin is joined to its partition pin by a short vertical wire and no
cell, so the PHY drives the partition's pins directly. The
pins on M3 and M5 alternate along the north edge and meet the tracks of those
layers.


Clocks
======

All clocks are asynchronous to each other. ``core_clk`` enters on the north
edge, passes the core test multiplexer and is built as one tree over the
top's registers and all four partitions, so its figures are read flat. Each
partition's ``core_clk`` pin is driven from a tap on a trunk of its own.
``reg_clk`` enters on the north edge and clocks only the register port's
``reg_clk`` side. Each lane and transmit clock enters on the south edge and
goes straight to its partition's pin, where the partition's test multiplexer
and its own tree take it. ``scan_clk`` is used only in ``shift``.

Insertion delay is the latest clock arrival at a register after the clock
edge at the pin, and skew is the spread of the late arrivals over the
registers of that clock. Both are read on the late clock paths, with the
constraints' 5% derate and without uncertainty, from the final netlists and
SPEF at each corner.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Clock (registers)
     - Figure
     - SS
     - TT
     - FF
     - Source
   * - ``core_clk`` (42,482), from the top's pin
     - insertion
     - 576.1 ps
     - 425.2 ps
     - 338.8 ps
     - ``checks-4``
   * -
     - skew
     - 89.9 ps
     - 68.5 ps
     - 56.5 ps
     - ``checks-4``
   * - ``reg_clk`` (76), from the top's pin
     - insertion
     - 166.7 ps
     - 123.0 ps
     - 98.2 ps
     - flat, ``top-r8``
   * -
     - skew
     - 2.7 ps
     - 3.5 ps
     - 3.9 ps
     - flat, ``top-r8``
   * - ``linkN_rx_clk_L`` (434 or 435 each), from the top's pin
     - insertion
     - 196.8 to 206.0 ps
     - 142.6 to 148.6 ps
     - 112.3 to 116.5 ps
     - flat, ``top-r8``
   * -
     - skew
     - 64.6 to 67.1 ps
     - 46.3 to 48.5 ps
     - 36.2 to 38.1 ps
     - flat, ``top-r8``
   * - ``linkN_tx_clk`` (185 each), from the top's pin
     - insertion
     - 134.6 ps
     - 99.6 ps
     - 80.0 ps
     - flat, ``top-r8``
   * -
     - skew
     - 47.9 ps
     - 35.9 ps
     - 29.4 ps
     - flat, ``top-r8``
   * - ``scan_clk`` in ``shift``, over the core clock's registers
     - insertion
     - 675.2 ps
     - 484.2 ps
     - 380.9 ps
     - ``checks-4``
   * -
     - skew
     - 89.9 ps
     - 68.5 ps
     - 56.5 ps
     - ``checks-4``

The specification's limits are 100 ps of skew and 595 ps of insertion for
``core_clk`` over the top and all partitions, and 80 ps and 350 ps for each
lane and transmit tree. The ``shift`` insertion is listed but has no limit.
Inside each partition the core tree takes 287.8, 215.2 and 173.7 ps from the
partition's pin at SS, TT and FF, with 49.2, 38.9 and 32.9 ps of skew over its
8,942 registers (``link-f5``). The lane and transmit figures at the top's
pins are within 0.3 ps of those at the partition pins, since the pins are
joined by a short wire alone.

The rows marked flat, ``top-r8`` cover the trees that the project's flat
clock check leaves out. They were timed for these notes on the same
netlists and SPEF as ``checks-4`` (the top's final netlist of ``top-r8``
with its setup ECO, and the partition's of ``so-link-6`` for each instance),
in one OpenSTA session a corner at two threads, with the functional
constraints and the same measurement as the flat clock check. Each figure
is the same for the four links to within 0.1 ps, so the table gives the
range over lanes.


Port timing
===========

Each port of ``pob_top`` is timed against the budget below for the logic
and wire outside it, with a ``BUFx4_ASAP7_75t_L`` driving every input and
5 fF on every output. A core or register budget counts from the mean clock
arrival at the top's port registers, which in ``so-top-4`` is 497.3, 366.3 and
290.9 ps after the ``core_clk`` pin and 153.4, 112.8 and 89.8 ps after the
``reg_clk`` pin at SS, TT and FF. A lane or transmit budget counts from the
clock edge at the top's pin.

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
   * - ``scan_in``, ``scan_out`` and every other port in ``shift``
     - ``scan_clk``
     - 5.0 ns
     - 0
     - mean clock arrival

An input delay is the latest and earliest time after the clock at which the
input is valid at the pin, and an output delay is what the logic outside
needs after the pin. In ``func``, ``scan_out`` carries no data, and its paths
are cut once the chains are stitched. The partition's own budgets, which the
top meets inside its outline, are in *Ruteng-POB interface*, section
Partition port budgets.


Resets
======

Every reset is active high and synchronous to its own clock. Each must stay
asserted for at least its minimum length, counted in cycles of its own clock,
and works from any start state when it does. Their timing at the pins is
given under Port timing, and *Ruteng-POB interface*, section Resets, gives
what each does at the ports.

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

The block has 20 scan chains of ASAP7 scan flip-flops, which drive only
``QN``, so a chain can invert. The table gives which chains do. A chain
passes from one clock tree to the next through a lockup latch
(``scan_lockup_*``), which is transparent while the clock is low.
Chain lengths below are those traced on ``top-r8``'s final netlist by the
scan shift check, which flushed 200 bits through every chain (``checks-4``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Chains
     - Owner
     - Flip-flops
     - Lockup latches
     - Output
   * - 0, 1, 2
     - top
     - 1,695 each
     - 0, 1, 0
     - inverted
   * - 3
     - top
     - 1,696
     - 0
     - as shifted in
   * - 4N+4, 4N+5, 4N+6, 4N+7
     - link N (``u_linkN`` chains 0 to 3)
     - 2,715 each
     - 2, 1, 2, 0
     - inverted

The 20 chains hold 50,221 flip-flops, so a full load takes 2,715 shift
cycles. ``scan_in[k]`` and ``scan_out[k]`` belong to chain k.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and the lane and transmit
clocks low, and run ``scan_clk`` at 10 ns. ``test_mode`` makes the test
clock multiplexers at the core and register clock roots and at each
partition's lane and transmit roots select ``scan_clk``. ``scan_en`` is the
scan enable of every scan flip-flop and the test enable of every clock gate.
The scan inputs, and in ``shift`` every other input, are timed 5.0 ns after
``scan_clk`` and every output is strobed 5.0 ns after it. In ``func``, hold
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` at 0.

Only ``func`` and ``shift`` are constrained. A capture cycle with
``scan_en`` low on ``scan_clk`` has not been timed.


Power grid
==========

The supply pins are the top's M7 straps, 0.544 um wide at a 9.6 um pitch
over the whole outline: 42 ``VSS`` straps centred at x = 6.528 + 9.6 k um
and 42 ``VDD`` straps centred at x = 9.728 + 9.6 k um. Connect the die's
grid to them from M8. Below them the top has M1 and M2 rails, M5 and M6
straps at 5.4 um, M6 to M7 vias over each partition and M4 to M5 rings
around each SRAM.
Each partition has its own M1, M2, M5 and M6 grid with its supply pins on
M6.

A third of the M7 tracks is kept free for the die's fabric buses. M7 routing
blockages 3.2 um wide start at x = 1.728 + 9.6 k um (k = 0 to 42, the last
cut off by the east edge) and run over the full height of the outline,
clear of the supply straps, and the top routes none of its own wires in
them. On ``top-r8`` they leave 2,138 of the 6,365
M7 tracks free (33.6%, ``checks-4``). You can route vertical fabric buses on
M7 in those stripes across the whole block.

The static drop is shared between the levels because their drops add: 1.5%
of the supply in the top and 0.5% in each partition, 2% per rail in all. The
drop analysis counts 3 mW for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Level
     - VDD
     - VSS
     - Run and worst point
   * - ``pob_top``, limit 1.5%
     - 0.89% (6.21 mV)
     - 1.07% (7.48 mV)
     - ``so-top-4``, at the clock pin of the hold queue's high SRAM
   * - ``pob_link``, limit 0.5%
     - 0.29% (2.05 mV)
     - 0.32% (2.21 mV)
     - ``so-link-6``, at the input buffers along the north edge
   * - sum, limit 2%
     - 1.18%
     - 1.38%
     - ``checks-4`` (``make sta-ir``), an upper bound since the worst
       points need not lie above each other

These figures assume ideal supplies at the M7 pins. The drop in the die's
grid above M7 comes on top of them.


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
     - above each partition, MY for links 0 and 1, R0 for links 2 and 3
   * - fence banks
     - ``fakeram7_256x34``
     - 2
     - centre column, even bank MY, odd bank R0
   * - hold queue halves
     - ``fakeregfile_128x64``
     - 2
     - centre column under the fence banks, low half MY, high half R0

The ASAP7 kit gives these macros a typical Liberty view alone and an
abstract without layout. Every timing figure on a path through an SRAM is
therefore an *estimate*: the constraints derate the SRAM cells by 10% each
way in place of slow and fast views, and sign-off marks those paths as
estimates. The 3 mW per SRAM in the drop analysis is a figure of the
specification, not of the model. The top's GDS refers to the three macros
by name and holds no layout for them, so you must merge the memories' own
layouts when you stream out the die.


What is not signed off
======================

The top is not signed off. The partition is (``so-link-6``, SIGNOFF PASS).
Each row below is an open item of the project's pending list with its
figure on the layout of record, and names the run that gave it. Rows and
figures are replaced after the closing run.

.. list-table::
   :header-rows: 1
   :widths: 20 54 26

   * - Item
     - Miss
     - Run
   * - ``pob_top:slack``, setup
     - -4.0 ps at SS in ``func`` on one endpoint, the scan engine's retire
       loop (``retire_ptr`` to ``next_passed``)
     - ``so-top-4`` (``top-r8``)
   * - ``pob_top:slack``, shift hold
     - -26.5 ps at SS on 34 register-port inputs (``reg_wdata`` and
       ``reg_addr`` to ``hold_wdata`` and ``hold_addr``)
     - ``so-top-4`` (``top-r8``)
   * - ``pob_top:electrical``, slew
     - 156 pins over the 0.32 ns limit at SS, worst 0.759 ns
     - ``so-top-4`` (``top-r8``)
   * - ``pob_top:electrical``, port buffers
     - 1,068 lane and transmit ports meet a partition pin with no buffer
       between
     - ``so-top-4`` (``top-r8``)
   * - ``flat_timing``
     - flat setup -4.0 ps at SS in ``func``, flat shift hold -86.2 ps at SS
       and -21.1 ps at FF inside the partitions
     - ``checks-4`` (``top-r8``)
   * - ``make_signoff_unrun``
     - ``make signoff`` has not been run end to end from a clean checkout
     - none
   * - ``parity_untested``
     - ERROR_STATUS bits 14 and 15 (fence and tracker parity) are not
       exercised by the bench
     - bench
   * - ``holdq_fill_seeds``
     - the hold queue filled for a few hundred cycles in 2 of 160 extra
       workload seeds
     - ``bench-w2``
   * - ``top_mutants_unseen``
     - the top's mutants 96, 99 and 103 survive the bench
     - ``so-top-4``
   * - ``release_run_rate``
     - a run of freed reads leaves at one release per two core cycles, and
       a check at one per cycle fails (about 1.4 cycles a release)
     - ``bench-m4``

A later layout on the same placement, ``top-r10``, meets flat shift hold at
SS (+2.4 ps) but misses it at FF (-22.2 ps), reads -12.5 ps of flat setup
and 51 slew pins in the flow's own timing, and was left with 518 router
violations. It has not been through sign-off.


Changes after top-r8
====================

Two changes after ``top-r8`` will show in the next layout. The first is
made and the second is planned.

Each partition's ``scan_clk`` pin is now driven from the core clock net,
from the same tap as its ``core_clk`` pin (commit 320d242). The top's
``scan_clk`` port then reaches the partitions only through the core test
multiplexer, and no buffer of its own feeds their ``scan_clk`` pins. On the
shift stage's database of run ``top-c1`` the two pins of each partition are
0.2 ps apart at SS and FF, against up to 123 ps on ``top-r8``'s, with
placement estimates in both. ``top-c1`` stopped before routing, so no flat
figure has been measured with the change.

A strip of port buffers under the partitions is planned, so that every lane
and transmit port drives a buffer before its partition pin. The outline goal
of the specification (95,500 um2, about 234 um tall) allows for it, but the
floorplan of ``top-r8`` has none. Adding it moves the partitions north by
the strip's height and makes the die taller, within that goal.

These figures come from ``top-r8`` and will change with the next layout:
the die height and the partitions' y position, every clock figure at the
top, the top-side column of *Ruteng-POB interface*, section Partition port
budgets, the IR drop of the top, and the rows of What is not signed off. The
partition's figures (``link-f5``) and the pin positions along x stay as they
are unless the partition is built again.
