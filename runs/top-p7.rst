Top placement with SLVT on the retire loop and a scan enable tree
==================================================================

Run ``top-p7`` placed ``top-r8``'s stitched database (``build/t8``) again
with the flow of commit e66c507, in ``build/place/p7d`` at four threads
(177 s). Its baseline ``top-p7a`` ran the same stage on the same database
with the flow of ed2eaad (LVT only, scan_en as left by global placement), in
``build/place/base`` (125 s). Both used the views of the partition of record.
For the top, ``place.tcl`` in e66c507 does the same as in 5194622, which
only keeps the partition out of the swap.

.. image:: top-p7.png

Cause
-----

**The retire loop is cell delay.** The last setup miss of ``so-top-4`` runs
from ``retire_ptr`` through 19 gates and buffers of the window select and
find-first-zero to ``next_passed``. Of its 1,129.3 ps from the clock pin to
D, 1,092.9 ps are in cells and 36.6 ps in wires, and no stage drives more
than 15.2 fF (``build/t8`` final report, four of its lines)::

         6    7.2   60.1   95.1  616.3 v u_order.g_scan[1].u_scan.retire_ptr[4]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)
         5    4.0   48.1   71.6  793.5 v _71523_/Y (OR4x1_ASAP7_75t_L)
         6    9.1   65.0   91.3  980.4 v _71651_/Y (OR5x2_ASAP7_75t_L)
         1    6.0   44.4   72.2 1316.8 v _72328_/Y (OR4x2_ASAP7_75t_L)
                                  -4.0   slack (VIOLATED)

The split is the same at the tree (``top-r8``, 1,065.8 and 23.2 ps) and at
global route (1,088.9 and 41.6 ps), so a compact placement can gain little
and a faster threshold a lot. Between the tree and global route the loop fell
from +9.1 to -37.2 ps in ``top-r8`` (and to -36.1 ps in ``top-r10``), where
the top repairs no setup.

**scan_en is a 21-deep chain.** Timing-driven global placement buffered
scan_en with 264 repair buffers (BUFx24 and BUFx16f), each driving 15 to 35
scan inputs and the next buffer. The tree, shift and global route stages hold
scan_en constant, so nothing after placement repairs it, and on
``top-r10``'s routed repair result 29 of the 42 slew misses at SS were on
this chain, the worst 426.8 ps at ``u_regs.enable_write$_SDFF_PP0_/SE``.

Fix
---

The flow loads LVT and SLVT (``FLOW_VT ?= LVT SLVT``). SLVT is set dont-use
for the resizer, and ``threshold_swap.tcl`` swaps one cell at a time to its
SLVT twin: the slowest stage with an LVT master on the worst path of the
worst endpoint below the margin, timed again after each swap. Placement swaps
until every path keeps 40 ps, the setup ECO until it keeps 15 ps. Synthesis
still maps to LVT only. The thresholds are taken from ``FLOW_VT`` at these
places:

==================================  ==========================================
place                               use
==================================  ==========================================
``mk/flow.mk`` ``FLOW_KIT_LEFS``    LEFs for the KLayout technology of streams
``mk/flow.mk`` ``FLOW_KIT_GDS``     cell GDS merged into both levels' streams
``mk/flow.mk`` ``FLOW_ORFS``        synthesis, first threshold only
``setup.tcl`` ``vt_list``           Liberty at every corner, every stage and
                                    the partition's views
``floorplan.tcl``                   cell LEFs of a new database
``threshold_swap.tcl``              LEFs missing from an older database
``setup.tcl`` ``apply_dont_use``    every threshold but the first
==================================  ==========================================

``scan_enable_tree.tcl`` removes the chain and drives its 6,878 loads
(scan and clock gate enables and the partitions' ``scan_en`` pins) from a
tree built by location: leaves of at most 24 neighbouring loads on BUFx6f,
then BUFx12f trunks of at most 8 and then 4, and a BUFx12f at the port. It
runs before the placement's ``repair_design``, the only repair that sees
scan_en switch. The shift SDC holds scan_en at 1 and the flow's own
constraints give it 5 ns on scan_clk, so the tree's depth meets no tight
budget. Its delay was not reported::

    scan enable tree: 6878 loads behind 264 old buffers
    scan enable tree: level 0 has 287 buffers
    scan enable tree: level 1 has 36 buffers
    scan enable tree: level 2 has 9 buffers
    scan enable tree: level 3 has 3 buffers
    scan enable tree: 336 buffers, 5 deep from the port
    threshold swap: 25 cells swapped for 4 endpoints, 0 left below the margin with nothing to swap, 25 of 44022 cells on SL (0.06%)
    placed: setup WNS 40.8 ps, TNS 0.0 ps, worst hold -15.9 ps

The 25 SLVT cells are OR, AND, OA211 and AOI21 gates and three buffers, no
flip-flop.

Results at placement
--------------------

Figures from the stage's own reports and from one openroad session on each
``placed.odb`` with the stage's constraints (test pins free), SS for setup
and slew, ideal clocks:

======================================  ====================  ====================
figure                                  ``top-p7a``           ``top-p7``
======================================  ====================  ====================
setup WNS, SS                           +1.4 ps               +40.8 ps
setup TNS                               0                     0
retire loop, worst of four engines      +4.1 ps               +43.9 ps
``g_scan[1].next_passed``               +4.1 ps               +43.9 ps
``g_scan[3].next_passed``               +11.9 ps              +46.8 ps
core_clk hold, FF                       -15.9 ps              -15.9 ps
SLVT cells (project's check)            0                     25 of 44,022 (0.1%)
scan_en buffers, depth                  266, 21               337, 6
scan_en slew misses at SS               0                     0
scan_en worst slew, SS                  247.0 ps              168.8 ps
power at TT, total / leakage            12.0 / 1.09 mW        11.9 / 1.08 mW
cell area, utilization                  52,232.1 um2, 57.0%   52,179.8 um2, 57.0%
instances                               52,852                52,923
======================================  ====================  ====================

The worst core path is now ``u_order.u_holdq.head_entry[55]`` at +40.8 ps.
``repair_design`` added one buffer to the tree, which makes it six deep from
the port. The worst slews on the tree are on the two longest trunk nets
(168.8 ps at ``scan_enable_buffer_3_2/A``), and every leaf load reads at
most 95.5 ps. The SLVT share check (``make sta-slvt``) passed with the
partition of record's final database. Power is OpenROAD's ``report_power``
at TT with its default activity, not the sustained workload's.

Swap in the setup ECO
---------------------

``setup_eco.tcl`` was not run, since its routing took 54 minutes at eight
threads in ``top-r10`` and no detailed routing was started. Instead one
session on a copy of ``top-r10``'s ``eco.odb`` with its ``eco.spef`` ran the
stage's own steps up to the legalization: incremental global route, the
setup repair at 5 ps and the swap at 15 ps::

    routed, extracted: setup WNS -94.4 ps, TNS -531.5 ps, worst hold 1.0 ps
    setup repair: setup WNS -4.0 ps, TNS -4.0 ps, worst hold 1.0 ps
    threshold swap: 23 cells swapped for 19 endpoints, 0 left below the margin with nothing to swap, 23 of 51095 cells on SL (0.05%)
    threshold swap: setup WNS 15.0 ps, TNS 0.0 ps, worst hold 1.0 ps
    threshold swap, SPEF read again: setup WNS 14.1 ps, TNS 0.0 ps, worst hold 1.0 ps

==================================  ==================  ==================
figure (flow's timing, SS)          after setup repair  after swap
==================================  ==================  ==================
setup WNS                           -4.0 ps             +14.1 ps
retire loop, worst                  +6.0 ps             +14.2 ps
worst hold, SS and FF               +1.0 ps             +1.0 ps
SLVT cells (project's check)        0                   23 of 51,095
combinational leakage, TT           40.2 uW             40.4 uW
total power, TT                     38.2 mW             38.2 mW
==================================  ==================  ==================

With the extraction read again, the slack moved by up to 2.1 ps against the
swap's own figures. The cause was not traced. A first version of
the swap changed masters in odb alone, and ``estimate_parasitics`` then read
23 ps less slack than the swap had seen, because the swapped cells' nets had
lost their estimates. The swap now goes through ``replace_cell`` and
estimates those nets again on placement estimates.

Tree and global route
---------------------

``make build/place/p7d/pob_top/grouted.odb`` then ran the tree, shift and
global route stages on ``top-p7``'s placement at four threads. The tree
stage ended at -38.2 ps on one endpoint, a clock gate's enable
(``u_order.u_alloc.rows[11]`` to ``u_order.u_split.u_skid_gate.u_icg``),
which ideal clocks at placement did not show (``top-r8``: -48.4 ps after
the tree). No retire loop endpoint was among the paths of the tree stage's
setup report. Shift hold was repaired to +3.2 ps. Global route reached no overflow,
and before its repair read::

    global route: setup WNS -56.2 ps, TNS -411.4 ps, worst hold -5.8 ps

against -66.6 ps in ``top-r8`` and -69.6 ps in ``top-r10`` at the same
point. The stage then stopped in its slew repair, after 1,540 s, on a net
that the repair had made::

    [ERROR GRT-0183] Net net16302: heap underflow during 3D maze routing.
    Error: global_route.tcl, 63 GRT-0183

No earlier top run hit GRT-0183, and its cause was not traced. No
``grouted.odb`` was written, so the retire loop's slack after global route
and the scan_en tree's slew on routed estimates are not known.

Not checked
-----------

Nothing after global route was run on ``top-p7``, and the routed slew of the
new scan_en tree is not known. The setup ECO ran only up to
its swap, without routing, fill or flat timing. No stream was made with the
SLVT GDS, and no sign-off run (DRC, LVS, timing) has seen SLVT cells. Shift
timing was not checked on the tree.
