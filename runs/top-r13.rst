Top with a closing ECO for shift hold and slow long nets
========================================================

Run ``top-r13`` took the routed layout of ``top-r12`` (its setup ECO's
database, ``build/t14``) through a new closing ECO stage and fill, at eight
threads, with the flow of commit 8abfc4f, in ``build/t15``. It answers the
two classes that kept ``so-top-6`` from passing: shift-mode hold at two
top-level inputs and 13 slew pins at the far ends of four long nets.

.. image:: top-r13.png

Shift hold after routing
------------------------

``so-top-6`` missed hold in ``shift`` on 16 endpoints, all in the split
unit's skid registers::

    fail hold/shift/SS: -0.001995 ns (at least 0), scan_in[3] to u_order.u_split.skid_data_n[224]$_DFF_P_/SI; 1 of 15559 endpoints miss
    fail hold/shift/FF: -0.001063 ns (at least 0), fab_req_data[128] to u_order.u_split.skid_data_n[128]$_DFF_P_/D; 15 of 15559 endpoints miss

The last repair that saw the shift constraints was the shift hold stage,
before routing. The routed repair and the setup ECO time the functional SDC
with the test pins free, where these inputs count from ``core_clk``'s
budget, not from ``scan_clk``'s. The shift stage also holds ``scan_en`` at 1,
which makes the timer drop the D checks of the scan flip-flops and stop the
clock at gates whose test enable is held, while sign-off times the D pins
(``fab_req_data[128]`` above). Routing then moved a few of these paths
below zero.

The closing ECO (``close_eco.tcl``) runs the routed repair a third time, on
the setup ECO's database and its own extraction, with the shift SDC and
``scan_en`` left free. The flow's timer then finds the sign-off endpoint
and repairs it with a 6 ps margin at SS and FF::

    routed, extracted: setup WNS 4450.7 ps, TNS 0.0 ps, worst hold -5.0 ps
    [INFO RSZ-0046] Found 201 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -5.000 |  -8.728 | u_order.u_split.skid_data_n[224]$_DFF_P_/SI
    final |       0 |     197 |            0 |    +0.0% |   6.049 |   0.000 | u_order.u_split.skid_data_n[175]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 197 hold buffers.

Slow long nets
--------------

The 13 slew pins sit on four nets, each driven by a ``BUFx24`` in SLVT that
placement had inserted. Routed, they run two to three times their span,
much of it on M2 and M3, which no driver can make up for:

===========  ==================  =============  ===========  ====================
net          driver              span to loads  routed wire  worst load slew (SS)
===========  ==================  =============  ===========  ====================
``net8420``  ``place8421``       61 and 67 um   315.0 um     399.6 ps
``net10987`` ``place10988``      132 um         246.8 um     374.8 ps
``net8023``  ``place8024``       114 um         231.9 um     360.8 ps
``net10966`` ``place10967``      103 um         224.2 um     356.0 ps
===========  ==================  =============  ===========  ====================

After the hold repair, the closing ECO splits each net whose standard-cell
loads read over 288 ps on the extraction (90% of the limit): the loads more
than 50 um from the driver are grouped, and each group gets a chain of
``BUFx12f`` buffers on the line from the driver, one every 50 um at most.
The driver sizing of the routed repair runs first and sized 9 of 15 drivers.
The closing ECO then split ten nets, the four above among them::

    route hold: net8420, 2 loads 67.3 um from the driver, 1 buffers
    route hold: net8420, 2 loads 62.9 um from the driver, 1 buffers
    route hold: net10987, 3 loads 129.1 um from the driver, 2 buffers
    route hold: 19 buffers on 10 slow nets
    route hold: 216 cells added, 51338 held in place

The first try of the stage counted every pin over the design-wide target
and split 869 groups of loads, most of them partition pins, which carry no
limit of their own. It was stopped before routing, and the split now takes
only standard-cell pins, as the sizing does (commit 8abfc4f).

Routing
-------

The stage routed 433 changed nets, 692 neighbouring nets and 3,311 nets
with wires on M2 pins again, and ended with no violation in one pass::

    route hold: 0 violations
    route hold: wrote build/t15/pob_top/close_eco.odb

Figures
-------

The flow's own figures come from its final extraction. Flat timing is the
project's check over the top and its partitions (``make sta-flat``,
``build/chk_t15``).

=================================  ====================  ====================
figure                             ``top-r12``           ``top-r13``
=================================  ====================  ====================
flow setup WNS, SS                 +12.2 ps              +12.4 ps
flow hold WNS, FF                  +5.6 ps               +4.6 ps
flow slew pins over 320 ps, SS     13 (399.7 ps)         0
router violations                  0                     0
cells                              60,085                60,301
flat func setup, SS                +6.6 ps               +6.9 ps
flat func hold, FF                 +0.8 ps               +4.3 ps
flat shift hold, SS                -4.3 ps               +11.2 ps
flat shift hold, FF                +3.9 ps               +4.3 ps
SLVT share of the top's cells      0.2% (90)             0.2% (91)
=================================  ====================  ====================

The closing ECO took 1,559 s and fill with extraction 312 s. The die is
unchanged at 95,472.6 um2.

Sign-off
--------

The whole sign-off run of this layout, ``so-top-7`` (``-j 6``, from commit
8abfc4f, beside other runs), passed every check that had reported after 57
minutes, slew and slack among them, and failed only on the pending rows that
this layout had made stale::

    FAIL  electrical   13 of 14 items passed, 3276 s
            fail pending/*: nothing fails under the pending row pob_top:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 3279 s
            fail pending/*: nothing fails under the pending row pob_top:slack: remove the row

It had passed lock, design, size, structure, bench, equiv, coverage,
gatesim, mutants, LVS, rtl, placement, crossings, grid, parasitics, corners
and power. It was stopped there, before DRC, IR and the constraint checks
had reported, since it could no longer end in SIGNOFF PASS. The rows for
slew, slack, IR and flat timing were removed, and the layout was signed off
again as a whole (``so-top-8``).

The first start of ``so-top-8`` stopped after 26 minutes when the build
disk filled (errno 28 in the DRC window streams and the power session), with
lock to placement passed. Old layouts and sign-off folders were deleted from
the build folder, and the run was started again from the beginning.

The second start ran at eleven jobs from commit 4768d90, with the stale
rows removed, and signs the top off::

    PASS  electrical   13 of 13 items passed, 2868 s
    PASS  slack        36 of 36 items passed, 2869 s
    PASS  drc          3 of 3 items passed, 4013 s
    PASS  ir           2 of 2 items passed, 5807 s
    SIGNOFF PASS pob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ========================  ========================
sign-off figure                         ``so-top-6`` (top-r12)    ``so-top-8`` (top-r13)
======================================  ========================  ========================
setup slack, both modes, SS to FF       met                       +12.4 ps
hold slack, both modes, SS to FF        -2.0 ps (shift, SS)       +3.8 ps
slew pins over 0.32 ns                  13 at SS, 17 at FF        0
static drop VDD / VSS                   0.77% / not reported      0.77% / 0.75%
LVS, DRC                                pass                      pass
verdict                                 not reached               SIGNOFF PASS
======================================  ========================  ========================

Sign-off counts 6,997.7 um2 of the top's own cells and 84.23 mW at TT. The
project's IR sum on the two sign-off reports gives 1.07% on each rail
against 2% (``make sta-ir``). The run took 108 minutes, beside the
partition's rebuild (link-r2) for about its first 45 minutes and a CI dry run.
