Top with every closure fix of this round
========================================

Run ``top-r11`` took the RTL of commit 320d242 (each partition's
``scan_clk`` pin on the core clock net) from synthesis to fill in
``build/t12`` at eight threads, with the flow of commit 9efa8e6, on the
views of the partition of record (``link-f5``). It is the first top with
all of these together:

* the port-buffer strip under the partitions and the SRAMs 16.2 um above
  them (runs/top-p6.rst);
* the partitions' two clock pins on one tap net, with the scan trunk and its
  alignment gone (runs/top-c1.rst);
* the threshold swap at placement and in the setup ECO, and the scan enable
  built as a tree (runs/top-p7.rst);
* the routed repair's rule that routes again every net whose M2 wire runs
  onto an M2 pin (runs/route-a1.rst);
* the slew repair at global route kept going past a maze-router stop.

.. image:: top-r11.png

Stages
------

The stages ran once each, with no retry and no ECO by hand. Times are at
eight threads beside a partition sign-off and a CI run:

==================  =======  =================================================
stage               time     result
==================  =======  =================================================
synthesis           156 s    43,294 cells
floorplan, grid     about    die 407.376 x 234.36 um, partitions on a 1.08 um
                    4 min    strip, 1,088 port buffers at most 0.303 um from
                             their ports
global placement    2,089 s
placement           197 s    scan enable: 336 buffers, 5 deep, in place of a
                             chain of 263; 23 cells to SLVT; setup +41.8 ps
clock tree          507 s    setup -34.5 ps, hold +2.3 ps after repair
shift hold          114 s    pins of each partition 0.2 ps apart, shift hold
                             +3.3 ps
global route        1,751 s  no overflow; 274 slew violations repaired
                             (99 resized, 332 buffers); setup -38.1 ps
detailed route      2,374 s  0 violations
routed repair       1,804 s  1,950 hold buffers (worst before: -40.8 ps on the
                             register port's access_addr in shift); 0
                             violations in one pass
setup ECO           1,643 s  -28.8 ps to +15.0 ps with 10 more SLVT cells; 0
                             violations in one pass
fill, extraction    280 s    after a first stop on DPL-0050 (no SLVT filler),
                             fixed in commit e74354d and run again
==================  =======  =================================================


Figures
-------

The flow's own timing of its final extraction, against ``top-r10`` (the
previous routed top, same netlist but for the partition clock pins):

====================================  ====================  ====================
figure                                top-r10               top-r11
====================================  ====================  ====================
setup WNS at SS                       -3.5 ps               +10.4 ps
hold WNS (FF)                         +3.5 ps               +5.7 ps
router violations after setup ECO     518                   0
slew pins over the limit at SS        51 (worst 422 ps)     12 (worst 335.6 ps)
SLVT cells                            0                     33 (0.05%)
die                                   407.376 x 228.96 um   407.376 x 234.36 um
die area                              93,273 um2            95,473 um2
utilization                           57.8%                 56.5%
cells                                 60,039                60,347
====================================  ====================  ====================

The twelve slew misses at SS are on the outputs of placement buffers
(``place8359`` and its neighbours, 320 to 335.6 ps against 320 ps) and four
logic cells.

Flat timing of the top with all four partitions (``make sta-flat`` in
``build/chk_t12``, the top's final netlist and extraction from the flow,
the partition's from ``so-link-8``):

===============  =================  ==================  =================
check            top-r8 (checks-4)  top-r10 (chk_t10)   top-r11
===============  =================  ==================  =================
func SS setup    -4.0 ps            -12.5 ps            +2.6 ps
func FF hold     met                +4.6 ps             +4.9 ps
shift SS hold    -86.2 ps           +2.4 ps             +16.1 ps
shift FF hold    -21.1 ps           -22.2 ps            +4.9 ps
===============  =================  ==================  =================

The check passes in both modes at both corners, with no unconstrained
endpoint and every driver with a load annotated. The shift misses of the
earlier layouts sat between each partition's two clock pins; with both pins
on one tap net they are gone at both corners without any tuning.



Flat clock check fails
----------------------

The project's flat clock check (``make sta-clock-flat``) fails on this
layout, where it passed on ``top-r10`` (86.2 ps of skew at SS)::

    func_ss   core_clk tree skew  455.4 ps  <= 100 ps  FAIL  50174 registers
    func_ss   core_clk tree insertion  567.9 ps  <= 595 ps  PASS
    func_tt   core_clk tree skew  343.9 ps  FAIL;  func_ff  280.2 ps  FAIL
    shift_ss  core_clk tree skew  141.5 ps  FAIL

It counts 7,692 registers more than on ``top-r10`` (42,482). The check takes
the registers of a tree from the structural fanout of its port
(``get_fanout -trace_arcs all``, which ignores case analysis) and then each
register's latest clock arrival from any clock. Since commit 320d242 that
fanout runs from ``core_clk`` through the partitions' ``scan_clk`` pins and
their test multiplexers to the lane and transmit registers, which in func
carry the latency of their own lane and transmit clocks, so the figure mixes
trees. The core clock's own registers were not measured apart in this round.
A fix that keeps only the port's own clocks was written but not finished,
since in shift the same registers are on ``scan_clk`` as the core tree is and
need another rule. The check was corrected afterwards, and passes on this
layout (runs/checks-5.rst).

Sign-off run so-top-5, first results
------------------------------------

The whole run on this layout (``so-top-5``, eight jobs) was still going at
the time of writing. Its finished groups so far::

    PASS  bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, size, placement, grid, power, corners
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row pob_top:slack: remove the row
    FAIL  lvs          6 of 7 items passed
            fail wells: 271 n-wells reach no tap (fill every row): 307.368,118.53 um, 307.368,119.61 um, 79.029,1.2825 um, 70.875,1.35 um, 44.415,1.35 um and 266 more

Setup, hold, recovery, removal and pulse width pass in both modes at every
corner, the register port's shift-mode inputs among them, so the row
``pob_top:slack`` is removed. The well fault sits in the port-buffer strip
and at the row cut under the SRAMs: the floorplan blocks the free sites
there against placement, and the fill stage does not fill blocked sites, so
those rows' n-wells break between taps.

Later groups of the same run::

    PASS  clocks, sdc, constrained, exceptions, macros
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 12 pins over; worst place8359/Y 0.3356 ns (at most 0.32), place8386/Y 0.3353 ns (at most 0.32)
            fail slew/shift/SS: 12 pins over (the same pins)
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 7.4436 % (at most 1.5), 52.1 mV at port_link3_rx_data_3_28_buffer (399.627, 1.35)

The port-buffer rule now passes: every digital port of the top has its
buffer. The twelve slew pins are the same ones that the flow reported. The
VDD drop sits at the east end of the port-buffer strip: the grid stage
warned of 74 missing M5 to M6 vias over the strip (PDN-0110), and the
strip's rails are fed only from the channels between the partitions.

The run ended at 20:07 after 80 minutes::

    PASS  routing, drc (3 of 3, 4543 s), levels, goals (die area 95,473 against at most 95,500 um2)
    SIGNOFF FAIL pob_top (not signed off): 25 passed; failed: ir, lvs, slack; open: electrical

Its figures: setup slack +10.4 ps, hold slack +4.9 ps, 84.4 mW, 43,288
synthesized cells. The slack failure is the pending row alone, which is
now removed.

Refill with the blockages removed (top-r11b)
--------------------------------------------

``final.tcl`` now removes the placement blockages before fill (commit
0e2f5f9). ``top-r11``'s setup ECO database was filled again with it in
``build/t13`` (1,309,616 fillers against 1,266,084), with the same timing
(+10.4 ps setup, +5.7 ps hold), and sign-off's LVS alone on that layout
passes::

    PASS  lvs          7 of 7 items passed, 1041 s

The whole sign-off has not been run on the refilled layout.

Not checked
-----------

- The whole sign-off run on the refilled layout (``top-r11b``) was not
  made; only its LVS was run.
- The checks that followed passed: routing layers and the M7 reserve (6,365
  tracks, 43 blockages), the SLVT share (33 of 51,377 top cells, 0.1%, and
  none in the partition) and scan shift through all 20 chains of the final
  netlists (``SCAN-SHIFT PASS pob_top``, 1,342 s of simulation). The flat
  clock check failed in five of its six sessions, for the cause given above.
- The stage times were taken beside other runs and are not a clean measure
  of the flow's speed.
- The global placement ran 35 minutes at eight threads, against 17 to 30
  minutes in earlier runs; the cause was not traced.

