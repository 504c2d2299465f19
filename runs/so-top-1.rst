First whole sign-off run of the top
===================================

Run ``so-top-1`` is the first whole ``signoff`` run of ``pob_top``, both
modes and every corner, on the layout of ``top-r5`` taken on to GDS by the
rewritten routed repair (``build/t5``; the repair is described in
runs/top-r6.rst), with the views, GDS and report of the partition of record
(``link-f5``, ``so-link-6``)::

    signoff run signoff/pob_top.toml -D layout=build/t5/pob_top \
      -D link_views=build/p8/pob_link/views -D link_report=build/so_link6/report.json \
      -j 7 --out build/so_top1

.. image:: so-top-1.png

It took 6,608 s. The verdict::

    SIGNOFF FAIL pob_top (not signed off): 24 passed; failed: structure, slack,
    clocks, electrical, record; open: size; not applicable: frozen, antenna,
    rebuilt, faults

What passed
-----------

Lock, design, bench (36 items), equivalence, coverage (98.4% of lines, 97.2%
of branches), gate-level runs from random starts, mutants (96.7%, and 85.0% in
control logic), the power grid, placement, LVS (metal traced to the cells'
pins), power (85.2 mW, of which 69.9 mW in the partitions' and SRAMs' own
figures), crossings, the RTL comparison, parasitics, corners, exceptions,
constrained, SDC, macros, routing (0 violations, 0 opens, 848,581 um), DRC on
189 of the die's 943 windows (0 violations; 71,931 markers in 15 rules that
stock blocks break too) and static IR drop: 1.09% on VDD and 0.94% on VSS
against the top's 1.5%.

What failed
-----------

===========  ==========================================================================
check        the tool's line
===========  ==========================================================================
structure    1 latch and 41 unread inputs not listed (fixed in c7a8298: the lockup
             latch, header bits [127:102] and write data bits [31:17])
slack        setup/func/SS -0.438 ns, 785 of 16,087 endpoints; hold/func/FF -0.049 ns,
             107 endpoints; hold/shift/SS -0.347 ns, 42 endpoints
             (u_regs.hold_addr[5] to u_regs.access_addr[5]); output_hold/shift/FF
             -0.042 ns on reg_rdata, 33 of 322 endpoints
electrical   slew/func/SS 1,471 pins over, worst 1.081 ns against 0.32 ns;
             capacitance 62 pins over, worst 150.4 fF against 92.16 fF
clocks       port_skew/func/SS 72.2 ps against 58.8 ps at
             u_order.u_split.first_valid; clock-pin slew 211.5 ps against 60 ps,
             24 of 6,782 pins
record       runs/signoff.csv has no row for pob_top yet
size         37,908 logic cells against 36,000 (open, pending row pob_top:size)
===========  ==========================================================================

The shift-mode hold misses are D paths from the register port's tree, which
is 160 ps long under scan_clk, to the core tree, about 420 ps long. The
routed repair of ``top-r6`` held the test pins and so left such paths out; the
stage frees them again from 99f5ed9. The slew and load misses are the long
detoured nets of ``top-r5``, which has no repair after the tree; the routed
repair of the top now runs repair_design first (99f5ed9).

Not run here: the flat checks (flat timing, the flat clock check and the
IR-drop sum), which read this run's netlist and SPEF; they are in
runs/checks-3.rst.
