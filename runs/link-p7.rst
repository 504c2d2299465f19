Partition scan chains
=====================

Run ``link-p7`` is ``make link-place THREADS=6`` of ``pob_link`` at
``EB_DEPTH`` 10 (synthesis of ``link-s3``, unchanged), with the scan swap
fixed and the chains stitched after global placement. Placement is now three
stages with a database each: ``global_place.tcl`` (``global.odb``),
``scan_stitch.tcl`` (``stitched.odb``) and ``place.tcl`` (``placed.odb``).

.. image:: link-p7.png

Tie names
---------

The swap tied every SI pin low through one tie cell per 16 flip-flops and gave
the tie cell and its net the same name. The netlist that OpenROAD writes from
such a database is refused by Yosys, which every netlist check of sign-off
uses. The old script's ``scan.odb``, written as Verilog and read by Yosys::

    scan.v:49411: ERROR: Cannot add cell `\scan_tie_0' because a signal with
    the same name was already created at scan.v:97.7-97.17!

The net is now ``scan_tie_low_N`` and the cell ``scan_tie_N``. The new
``scan.odb`` reads into Yosys without an error. The ties are removed again when
the chains are stitched.

Chains
------

The stitch groups the flip-flops by the clock pin at the root of their tree,
following buffers, clock gates and the functional input of the test
multiplexers. The largest tree (``core_clk``) is cut into four strips by x.
Every other tree goes whole to the chain whose quarter of the die holds its
centre, and the strips make up the balance. Inside a tree the flip-flops run
in a serpentine of four-row bands from north to south. A ``DLLx1`` latch,
clocked by the tree that the chain leaves, sits at every change of tree. A
segment never ends on a flip-flop whose D comes from another tree, so that no
first synchronizer stage drives a lockup latch or a scan output.

========  ========  ========  ====================================================
chain     flops     lockups   trees (flip-flops)
========  ========  ========  ====================================================
0         2,715     2         core_clk (1,847), rx_clk_0 (434), rx_clk_1 (434)
1         2,715     1         core_clk (2,281), rx_clk_2 (434)
2         2,715     2         core_clk (2,096), rx_clk_3 (434), tx_clk (185)
3         2,715     0         core_clk (2,715)
========  ========  ========  ====================================================

The last flip-flop of each chain drives ``scan_out[N]`` through a buffer in
place of the RTL's tie. The chains are reordered by leaf clock net after the
clock tree is built (run ``link-c5``).

Placement
---------

The test multiplexers of the four lanes and of the transmit clock are moved
next to their clock pins after global placement, one row inside the core, as
the roots of their trees.

===============================  ===========  ===========
figure                           ``link-p6``  ``link-p7``
===============================  ===========  ===========
worst setup slack (SS)           +54.8 ps     +53.0 ps
final global placement overflow  0.0994       0.0994
cell area                        5,447.5 um2  5,419.7 um2
utilization                      53.0%        52.7%
instances                        26,128       25,465
===============================  ===========  ===========

``link-p7`` has no hold repair: hold is repaired after the clock tree, where
the skew is known, so its hold figure (+0.3 ps) is of ideal clocks only. Area
fell by the 679 removed ties. The stages took 11 s (swap), 49 s (grid),
196 s (global placement), 7 s (stitch) and 97 s (repair and legalization).

Checks
------

The floorplan check traces every chain from ``scan_in`` to ``scan_out`` and
passes on ``placed.odb``: four chains of 2,715 flip-flops, every one of the
10,860 on a chain. It now also fails a chain that changes clock tree without a
lockup latch. A copy of ``placed.odb`` with ``scan_lockup_0_0`` removed, its D
and Q nets joined, failed as expected::

    FAIL chain_0: g_lane\[2\].u_lane/head_word\[5\]$_DFFE_PP_ to g_lane\[0\].u_lane/g_entry\[9\].stored\[19\]$_DFF_P_: 0 lockup latches where the clock tree changes

The project's scan shift simulation (``make check-scan-shift-link``) on the
final netlist of ``link-f1`` shifted 200 bits through each chain, inverted as
the SDFH cells' QN makes them, and passed in 193 s.
