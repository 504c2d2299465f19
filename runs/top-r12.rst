Top with the strip fed from the grid and slow drivers sized on the extraction
=============================================================================

Run ``top-r12`` took the netlist, floorplan and scan database of ``top-r11``
(RTL of commit 320d242) from the power grid to fill in ``build/t14`` at eight
threads, on the views of the partition of record (``link-f5``). It answers
two of the three failures of ``so-top-5``: the static VDD drop at the east end
of the port-buffer strip and the twelve slew pins. The third, untapped wells,
was fixed in the fill stage before this run (runs/top-r11.rst).

.. image:: top-r12.png

Power grid over the strip
-------------------------

The top's M6 straps stood at an offset of 0.513 um, which put the first VDD
strap at 1.833 to 2.121 um, 39 nm below the partitions' south edge at 2.16 um.
Under the partitions the grid cut it to a 32 nm sliver (1.216 to 1.248 um),
so none of the M5 straps over the strip could drop a via onto it::

    [WARNING PDN-0110] No via inserted between M5 and M6 at (2.1600, 1.2160) - (2.2800, 1.2480) on VDD
    (74 of these over the strip)

The strip's VDD rails were therefore fed only from the channels between the
partitions, and ``so-top-5`` read 7.44% of drop at
``port_link3_rx_data_3_28_buffer``. The M6 straps now stand at an offset of
0.27 um (commit 3752898), so that the first pair lies inside the strip (VSS
1.206 to 1.494 um, VDD 1.590 to 1.878 um). On ``top-r11``'s scan database the
new grid leaves one via out, an M6 to M7 via beside an SRAM that was left out
before as well, and both straps run the whole width of the strip.

A static analysis of the placed database with the timer's default activity
(``analyze_power_grid`` at SS, a diagnostic and not a sign-off figure) shows
the change:

==========================  =======================================  ======================================
placed database             worst VDD drop                           where
==========================  =======================================  ======================================
``top-r11``                 3.17% (19.9 mV)                          ``port_link3_rx_data_3_28_buffer``, strip
``top-r12``                 0.72% (4.6 mV)                           ``u_core_clkmux``, north edge
==========================  =======================================  ======================================

Slow drivers sized on the extraction
------------------------------------

The twelve slew pins of ``top-r11`` (worst 335.6 ps at ``place8359/Y``)
kept their masters from global route to the end, and already read 335 ps on
the routed extraction. The routed repair's ``repair_design`` found 51 slew
violations there but judged every net it changed without a wire estimate
(EST-0027), so it passed over drivers whose slew comes from the routed wire.
The routed repair now sizes the driver of every cell pin over 90% of the
limit on the extraction, trying the stronger cells of the same function,
then of SLVT (commit e1dca63).

On ``top-r11``'s routed database (run ``top-r11c`` in ``build/rh_test``, the
routed repair, setup ECO and fill at four threads) the pass sized 47 drivers
in the routed repair and 5 in the setup ECO, both routed clean in one pass,
and the final extraction has no pin over the slew limit:

==============================  ===================  ===================
figure (flow, final, SS)        ``top-r11``          ``top-r11c``
==============================  ===================  ===================
slew pins over 320 ps           12 (335.6 ps)        0
setup WNS                       +10.4 ps             +9.3 ps
hold WNS (FF)                   +5.7 ps              +5.6 ps
router violations               0                    0
==============================  ===================  ===================

Global route stopped twice
--------------------------

The top's slew repair at global route stopped at its first iteration on a
net that it had just made::

    [ERROR GRT-0183] Net net15323: heap underflow during 3D maze routing.
    global route: WARNING the slew repair stopped early: GRT-0183

as it had once in ``top-p7``. The stage went on, but the router kept no
routes after the error, and the antenna check stopped the stage::

    [ERROR ANT-0008] No detailed or global routing found. Run global_route or detailed_route first.

A second try that routed the whole layout again after the error stopped in
that global route instead::

    [ERROR GRT-0171] Invalid index for position (230, 256).

The repair is now off by default at the top (commit e8f067b) and the third
try ran without it. This costs the repair of long nets on the global route's
estimate, which on ``top-r11`` fixed 274 slew violations with 332 buffers.

Stages
------

Times are at eight threads, beside a four-thread routed repair of
``top-r11`` and other checks:

==================  =======  =================================================
stage               time     result
==================  =======  =================================================
power grid          181 s    one via left out (PDN-0110), against 75
global placement    1,576 s
placement           150 s    scan enable tree of 336 buffers, 22 cells to
                             SLVT, setup +41.7 ps
clock tree          387 s    setup +2.3 ps, hold +1.6 ps after repair
shift hold          92 s     shift hold +3.9 ps after repair
global route        1,208 s  no overflow, no slew repair (third try), setup
                             -33.9 ps after the branch balance
detailed route      2,507 s  0 violations
routed repair       2,118 s  266 slew violations found by repair_design, 184
                             drivers sized, 27 still over 288 ps; 1,229 hold
                             buffers; 0 violations in one pass
setup ECO           1,600 s  -39.6 ps to +15.2 ps after the threshold swap, 40
                             drivers sized, 10 still over 288 ps; 0 violations
                             in one pass
fill, extraction    275 s
==================  =======  =================================================

Figures
-------

The flow's own timing of its final extraction:

====================================  ====================  ====================
figure                                ``top-r11``           ``top-r12``
====================================  ====================  ====================
setup WNS at SS                       +10.4 ps              +12.2 ps
hold WNS (FF)                         +5.7 ps               +5.6 ps
router violations after setup ECO     0                     0
slew pins over the limit at SS        12 (worst 335.6 ps)   13 (worst 399.7 ps)
SLVT cells at the top                 33                    87 (0.17%)
die area                              95,473 um2            95,473 um2
utilization                           56.5%                 56.4%
cells                                 60,347                60,085
====================================  ====================  ====================

The thirteen slew pins are the far loads of long nets whose drivers the
pass had already sized to the strongest cell. ``place8421`` (a BUFx3 at
placement, a BUFx24 in SLVT now) drives five pins over 129 um of bounding
box, and its far loads ``_76838_/B`` and ``_76825_/B`` read 399.7 ps. The
other nets are of the same kind, placement and wire buffers driving 100 to
230 um of bounding box (``place10988``, ``place10967``, ``place9002``,
``wire11936``). On ``top-r11`` the slew repair at global route buffered
nets of this kind (274 violations, 332 buffers). A driver cannot fix the slew that the
wire's own resistance makes at its far end. So with that repair off, sizing
alone leaves them.

A trial that ran ``repair_design`` in the routed repair on placement
estimates, with the extraction read again afterwards, found only 21 of these
violations and left 61 drivers over 288 ps after the sizing pass, against
27. It was stopped after the hold repair and is not part of the flow.

Sign-off run so-top-6
---------------------

The whole run on this layout (``so-top-6``, eleven jobs, from 00:50)::

    PASS  lock, design, size, structure, bench, coverage, equiv, gatesim, mutants, rtl, crossings
    FAIL  lvs          7 of 8 items passed, 1859 s
            fail pending/*: nothing fails under the pending row pob_top:lvs: remove the row
    PASS  placement, grid, power, parasitics, corners
    OPEN  electrical   7 of 13 items passed, 3096 s
            fail slew/func/SS: 13 pins over; worst _76838_/B 0.3996 ns (at most 0.32), _76825_/B 0.3996 ns (at most 0.32)
            fail slew/func/FF: 17 pins over; worst _76838_/B 0.4001 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 3097 s
            fail hold/shift/SS: -0.001995 ns (at least 0), scan_in[3] to u_order.u_split.skid_data_n[224]$_DFF_P_/SI
            fail hold/shift/FF: -0.001063 ns (at least 0), fab_req_data[128] to u_order.u_split.skid_data_n[128]$_DFF_P_/D; 15 of 15559 endpoints miss
    PASS  drc          3 of 3 items passed, 3957 s

LVS passes on every item of its own, so the row ``pob_top:lvs`` is removed.
The static drop on VDD is 0.77% (5.41 mV) against 1.5%, from 7.44% on
``top-r11``, read from the check's own log ahead of its verdict.
Later groups of the same run::

    PASS  exceptions   3 of 3 items passed, 5702 s
    PASS  clocks       13 of 13 items passed, 5703 s
    PASS  constrained  19 of 19 items passed, 5705 s
    PASS  sdc          44 of 44 items passed, 5709 s

At 02:27 the run was still going: the VSS drop, routing, macros, levels,
goals and record checks had not reported, and the run had written no
verdict line. With the slew and slack
failures above it cannot end in SIGNOFF PASS.

The shift-mode hold misses are at top-level inputs, ``scan_in[3]`` and the
fabric request data, against the tester's input timing of the shift
constraints. The flow repairs shift hold with those constraints only at its
shift-hold stage before routing (+3.9 ps there); the routed repair and the
setup ECO time the inputs with the functional constraints, so what routing
moved at these inputs is not repaired. On ``top-r11`` every slack item passed
(``so-top-5``).

Not checked
-----------

- The hand-off views were not built from this layout.
- The slew repair at global route was not made to work on this placement;
  GRT-0183 was not traced, since the router's source is not on this
  machine.
- The stage times were taken beside other runs.
