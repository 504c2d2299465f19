Top with the scan clock pins aligned on the extraction
======================================================

Runs ``top-r10`` and ``top-r10b`` took ``top-r8``'s placed database (the
placement of ``top-r6``, frozen RTL) through the tree, shift, routing, routed
repair, setup ECO and fill stages, in ``build/t10`` at eight threads and
``build/t10b`` at seven, side by side, on the views of the partition of
record (``link-f5``). ``top-r10b`` started from ``top-r10``'s tree and shift
databases and differs from it only in leaving out the slew repair at global
route (``POB_GRT_SLEW=0``), so that the two show what that repair does.

Three causes found on ``top-r8`` and ``top-r9`` before the run
---------------------------------------------------------------

**The partitions' scan clock pins move after they are aligned.** In
``top-r9``'s flat shift-mode timing the worst hold path ran from the transmit
side's reset flop, clocked from ``u_link0``'s ``scan_clk`` pin, to the first
stage of its reset synchronizer, clocked from its ``core_clk`` pin::

    289.6 ^ u_link0_scan_clock_tap/Y (BUFx12_ASAP7_75t_L)          (launch, early)
    374.1 ^ u_link0_delay_route_0_0/Y (BUFx4_ASAP7_75t_L)          (capture, late)
    -54.8   slack (VIOLATED)   u_link0/u_tx/u_write_reset/u_sync/stage[0][2]$_DFF_P_/D

The shift stage had aligned the two pins on placement estimates, and the
branch balance at global route then put a delay buffer
(``u_link0_delay_route_0_0``) ahead of the ``core_clk`` pin only. The
alignment now lives in ``scan_pins.tcl`` and the routed repair runs it once
more on the extracted top (commit af8aa3a). Run alone on ``top-r9``'s routed
database it added 7 buffers and left the four pins -2.6 to 2.5 ps apart.

**Aligned is not centred.** The pins are timed without derating, but flat
timing derates the scan and core branches 5% apart each way. On ``top-r9``'s
final layout each scan tap's delay was assigned in flat timing (OpenSTA's
``set_assigned_delay``) at its own delay plus 0 to 90 ps. Worst shift hold
at SS over the whole design:

======  ==========  ==========  ==========================================================
added   WNS (ps)    TNS (ps)    worst endpoint
======  ==========  ==========  ==========================================================
0       -55.8       -867.2      u_link0/u_tx/u_write_reset/u_sync/stage[0][2]
30      -27.3       -157.8      the same
40      -17.8       -55.0       the same
50      -8.3        -18.7       the same
60      +1.2        0.0         the same
70      -7.4        -12.9       u_link2/u_tx/u_write_code_sync/stage[0][2]
80      -17.9       -111.3      the same
90      -28.4       -446.9      the same
======  ==========  ==========  ==========================================================

Taking the pins' lags without derating from ``top-r9``'s routed database
(u_link0 50.4, u_link1 47.0, u_link2 21.1, u_link3 48.0 ps; the routed repair
changed no clock net), the reset synchronizers meet hold from a
``scan_clk`` pin about 7 to 10 ps after the ``core_clk`` pin, and
``u_link2``'s write code synchronizer fails beyond about 42 ps after it. The
routed repair now sets the ``scan_clk`` pin 25 ps after the ``core_clk`` pin
(commit 24b8755).

**Slew misses on detoured wires.** Of the 156 slew misses of ``so-top-4``,
the worst sit on nets whose routed wires detour north round the SRAM stacks.
``net8821`` (``place8822`` to four loads) has its pins within 107 by 3 um just
below the hold queue's SRAMs, whose bottom edge is at y = 127.44 um, 10.8 um
above the partitions; its routed wire reaches y = 214.9 um and carries
70.7 fF, where the placement estimate gives about 19 fF, and the load pins
see 0.76 ns of slew at SS. 215 nets of ``top-r8``'s routed database have a
wire box more than 40 um larger in half-perimeter than their pins' box. The
routed repair estimates wires from placement and cannot see this; the global
route's estimate follows the same guides as the router, so the top now runs
``repair_design`` at global route as well (commit 2729324).

Flow fault found by the run
---------------------------

``top-r10``'s routed repair stopped on ``DRT-1231`` (no access point left on
``u_order.u_split.third_beat_n[196]$_DFF_P_/SE``), and its retry, written
for this case in ``top-r7`` but not reached since, failed on a method that a
``dbBox`` does not have (``dy`` for ``getDY``) after 32 minutes. The retry
also passed ``get_cells`` a list of escaped names, which matched nothing.
Both were fixed (commit 6dc4fcf) and tried on ``top-r10``'s routed database,
and the stage was run again from ``routed.odb`` with the fixed script.

``top-r10b``'s routed repair stopped the same way (on
``u_order.u_release.third_tag[0]$_DFF_P_/SI``) and was run again from its
routed database with the fixed script. Both reruns placed the blocked cell
again (one and two cells), and the router then worked the whole change once
more, about 30 minutes. ``top-r10``'s first rerun ended with 314 router
violations, which its setup ECO routed again.

Flat figures before the setup ECO (``top-r10a``)
------------------------------------------------

The routed repair's result of ``top-r10`` was filled as it was
(``build/t10a``) and timed flat with the partition of record, as
``top-r8`` and ``top-r9`` were (``make sta-flat sta-clock-flat``,
``build/chk_t10a``):

===============================  ==================  ==================  ==================
figure                           ``top-r8`` (t8a)    ``top-r9`` (t9a)    ``top-r10`` (t10a)
===============================  ==================  ==================  ==================
flat clock, SS (skew/insertion)  89.9 / 576.1 ps     94.7 / 612.0 ps     87.2 / 580.7 ps
flat clock, TT                   68.5 / 425.2 ps                         68.8 / 430.7 ps
flat clock, FF                   56.5 / 338.8 ps                         58.9 / 345.1 ps
flat func SS setup               -35.1 ps            -25.6 ps            -104.9 ps
flat func FF hold                -0.4 ps             -6.3 ps             +1.7 ps
flat func SS hold                                                        +15.5 ps
flat shift SS hold               -86.1 ps, -3.22 ns  -54.8 ps, -0.84 ns  +0.1 ps, 0
flat shift FF hold               -21.1 ps            -29.9 ps, -0.44 ns  -22.5 ps, -2.92 ns
slew misses at SS (flow's STA)   150                                     42, worst 0.427 ns
===============================  ==================  ==================  ==================

The setup figures are before the setup ECO, which is the stage that repairs
the top's setup; ``top-r8`` went from -25.0 to -4.0 ps through it.

**Shift hold at SS is met** across the top and all four partitions, from
-54.8 ps. **At FF it is not**: the worst paths are now the other way, from the
core tree's write pointers to the transmit side's write code synchronizer
(``u_link2/u_tx/u_write_code_sync/stage[0][2]``, -22.5 ps), which the
``scan_clk`` pin, 34 ps after the ``core_clk`` pin at FF without derating,
captures too late. The routed repair had aimed at 25 ps after the pin at SS,
and the 24 ps step of one BUFx4 left ``u_link2`` at about 33 ps.

With the delays of each partition's last scan buffer and tap assigned in flat
timing on this layout (both moved by half the figure):

=======  =====================  =====================
moved    shift hold SS (WNS)    shift hold FF (WNS)
=======  =====================  =====================
-30 ps   -14.3 ps               -15.1 ps
-20 ps   -4.8 ps                -6.2 ps
-10 ps   +0.1 ps                -13.7 ps
0        +0.1 ps                -24.2 ps
+10 ps   -6.2 ps                -34.7 ps
=======  =====================  =====================

One offset for all four partitions does not meet both corners: at -20 ps
``u_link3``'s reset synchronizer misses at both corners (-4.8 and -6.2 ps)
and ``u_link1``'s at SS (-4.4 ps), while at -10 ps ``u_link2``'s and
``u_link0``'s write code synchronizers miss at FF by 13.7 and 13.6 ps. Each partition's window lies about 10 to
15 ps wide at FF, and the 24 ps buffer step is too coarse for it. The next
step is a scripted ECO on the routed database that sets each partition's
scan chain from its own flat figures at both corners, in steps of a smaller
buffer.

**Slew**: the repair at global route brought the pins over the limit at SS
from 150 (``top-r8`` without ECO) to 42 and the worst from 0.760 to 0.427 ns.
The worst that remain are on the scan enable's distribution
(``u_regs.enable_write$_SDFF_PP0_/SE`` at 0.427 ns): the global route stage
holds ``scan_en`` at 0, and a constant net is not repaired there.

The slew repair cost setup: at global route ``top-r10`` read -101.3 ps and
``top-r10b`` (without it) -37.8 ps, after routing -90.4 and -70.3 ps. The
worst path of ``top-r10`` at global route runs from ``u_link2/rdc_tag[7]``
through 14 levels to ``u_merge.out_beat_n[240]``.

Final database with the setup ECO (``top-r10``)
-----------------------------------------------

.. image:: top-r10.png

The setup ECO repaired the routed top from -94.4 ps to -3.5 ps (TNS -5.5 ps)
at SS in the flow's own timing, with func hold at +3.5 ps (FF) and 51 pins
over the slew limit at SS (worst 0.422 ns at
``u_regs.enable_write$_SDFF_PP0_/SE``), on 60,039 cells at 57.8%. Its router
hit ``DRT-1231`` once more (``u_order.g_scan[2].u_scan.bitmap[81]$_SDFF_PP0_/SE``),
the retry placed the cell again, and the second run of the router in the
same session then kept 518 violations through its last iterations, which
each took no time (90 of them ``Recheck``, 70 ``Short``). The layout would
fail DRC, so no sign-off run was started on it, and ``top-r8`` stays the run
of record (``so-top-4``). The next step for the router is to route again in a
session of its own after a retry, rather than in the session whose first run
stopped.

``top-r10b`` was stopped after its routed repair, to leave the cores to
``top-r10``, and its result was filled as it was (``build/t10ba``) for the
slew count above (flow's timing of its extraction: setup -78.6 ps, TNS
-971.8 ps, hold -6.1 ps; 142 slew pins at SS, worst 0.662 ns at
``place8430/A``; against -94.4 ps, -531.5 ps, +1.0 ps and 42 pins for
``top-r10a``). The repair at global route is kept: it costs 16 ps of worst
setup before the setup ECO but removes two thirds of the slew misses and
halves the setup TNS.

.. image:: top-r10b.png

Checks on the final database (``build/chk_t10``)
------------------------------------------------

``make sta-flat sta-clock-flat sta-layers sta-slvt`` and
``make check-scan-shift-top`` on ``top-r10``'s final netlist and extraction
with the partition of record:

=================================  ===========================================
check                              ``top-r10`` final
=================================  ===========================================
flat clock, SS (skew/insertion)    86.2 / 580.2 ps (met)
flat clock, TT                     68.1 / 430.3 ps (met)
flat clock, FF                     58.3 / 344.7 ps (met)
flat func SS setup                 -12.5 ps, TNS -35.9 ps (the flow reads -3.5)
flat func SS / FF hold             +17.7 / +4.6 ps (met)
flat shift SS hold                 +2.4 ps (met)
flat shift FF hold                 -22.2 ps, TNS -2.86 ns
flat clock in shift, SS / TT / FF  skew 86.2 / 68.1 / 58.3 ps (met)
scan shift over 20 chains          SCAN-SHIFT PASS pob_top (1,341 s)
routing layers, M7 kept free       PASS, 33.6% of the M7 tracks free
SLVT share                         0% at both levels (PASS)
=================================  ===========================================

``make -k`` ended with status 2 from the flat timing check alone (func SS
setup and shift FF hold). No sign-off run, IR drop sum or Gray-bus run was
made on this layout.
