==============
Hand-off views
==============

The block is handed to chip integration as two hardened levels, the top
``pob_top`` and the link partition ``pob_link``, which the top places four
times. For each level you get its layout, an abstract, a timing view of each
mode at each corner, the final netlist, the parasitics and the constraints.
For the partition you also get the Gray-bus skew report. None of these files
is committed. ``make handoff`` builds them from the committed scripts and then
reads every one back.

Views
=====

``make handoff`` writes the files below into ``build/handoff/pob_link`` and
``build/handoff/pob_top``. NAME is the level, CORNER is ``ss``, ``tt`` or
``ff`` and MODE is ``func`` or ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and origin
   * - ``NAME.gds``
     - The level's stream, copied from its final layout. The top's stream
       contains the partition's cells and refers to the three SRAMs, which
       the kit gives as abstracts alone.
   * - ``NAME.lef``
     - Abstract written by ``write_abstract_lef`` from the final database.
   * - ``NAME_CORNER_MODE.lib``
     - Timing view written by ``write_timing_model`` in an OpenROAD session
       of its own, from the final database, its SPEF at that corner and the
       mode's SDC, with every clock propagated and without the SDC's
       driving cells.
   * - ``pob_link_CORNER.lib``
     - The partition's functional view with the scan port arcs of its shift
       view merged in. The top's flow times the partition with this file.
   * - ``NAME.v``
     - Final netlist, without fillers and tap cells.
   * - ``NAME_CORNER.spef``
     - Parasitics of the final layout. ASAP7 has one set of extraction
       rules, so the three files carry the same RC.
   * - ``NAME.MODE.sdc``
     - The committed constraints of the mode. They source the
       ``at_mean_arrival`` procedure of the installed ``signoff`` command, so
       you need it on the path to read them.
   * - ``gray_skew.rpt``
     - Every Gray pointer bus of the partition in both directions, with
       each bit's arrival at its synchronizer at SS, TT and FF, and each
       bus's spread and datapath delay against their limits.

Each corner and mode is written in a session of its own, because a session
with several corners gives every view the slow clock-to-output time, which
hides hold misses at the fast corner. The partition's views come from the
flow's own rule (``make views``), pointed at the given layout. The top's
views come from ``flow/scripts/top_views.tcl``, with the partition's merged
view of the same corner.

Building the views
==================

The layouts are taken from two make variables, each naming a level's final
folder (``final.odb``, ``final.v``, ``final.gds`` and ``final_CORNER.spef``).
By default they are the folders that ``make signoff`` builds:

.. code-block:: sh

   make handoff THREADS=2 \
     HANDOFF_LINK_LAYOUT=build/release/pob_link \
     HANDOFF_TOP_LAYOUT=build/release/pob_top

``make handoff-views`` builds the files alone, and ``make handoff-check``
reads them back. ``make handoff`` runs both, prints its wall time and writes
it to ``build/handoff/time.txt``. The layout folders are only read, so you
can point the variables at any earlier run. The folders used are recorded in
``build/handoff/layouts.txt``, and every file is built again when they
change.

Read-back
=========

Layout
------

KLayout opens each GDS and LEF against the kit's technology LEF and cell
layouts (``make handoff-check-layout``). For each level it checks that:

* the GDS has one top cell, named after the level, whose bounding box is the
  database's die area;
* every cell that the GDS refers to is defined in it, or is an SRAM for which
  the kit has a LEF abstract and no layout;
* every kit cell in the GDS has the kit's geometry, layer by layer;
* the LEF holds one macro, named after the level, whose size is the die
  area, with as many pins as the database's block and only layers of the
  technology LEF.

Port timing
-----------

OpenSTA times each view in a parent netlist of its own and compares it with
the routed layout (``make handoff-check-timing``). For each level, corner and
mode a layout session reads the final database with its SPEF and the mode's
SDC, as the view writer does, and a view session reads the view alone. Both
sides get the same port context: each port is timed against the clock on
the pin that its arcs in the view name, with zero input and output delay, no
uncertainty and the SDC's 5 fF load. At every port that has an arc the
setup and hold slacks are compared. At an input they give the setup and
hold constraints, and at an output the late and early clock-to-output times.
For the top these are what a parent sees at its ports.

Each comparison is made twice: with the SDC's 5% OCV derates on both sides,
and with none. The view carries no OCV and only the late delay of each
output arc, so three quantities are listed but not judged:

* the early clock-to-output time, which the view takes from its late arc;
* the input setup and hold constraints with OCV, because a parent's derate
  scales the view's delay arcs but not its check arcs.

Every other quantity must agree within 2 ps. A failed or missing session
fails the check, as does a port that the layout times and the view does not.

Results on top-r13 and link-f5
------------------------------

``make handoff`` was run on the layouts of ``top-r13`` (``build/t15``) and
``link-f5`` (``build/p8``) at two threads, at commit 8abfc4f::

    make handoff HANDOFF_LINK_LAYOUT=build/p8/pob_link HANDOFF_TOP_LAYOUT=build/t15/pob_top \
      HANDOFF_DIR=build/handoff_t15 THREADS=2

It built every file and read each one back in 2,154 s of wall time, and
exited with no failure. The partition's timing views were written again from
``link-f5``'s database with the partition's SDC of this commit.

The layout check passes at both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``pob_link`` (``link-f5``)
     - ``pob_top`` (``top-r13``)
   * - GDS top cell and outline
     - ``pob_link``, 92.88 x 115.56 um
     - ``pob_top``, 407.376 x 234.36 um
   * - Kit cells, all with the kit's geometry
     - 78
     - 113
   * - Referenced cells without a layout
     - none
     - the three SRAM abstracts
   * - LEF macro size and pins
     - 92.88 x 115.56 um, 957 pins
     - 407.376 x 234.36 um, 1,876 pins

In the top's stream 78 kit cells carry their shapes twice, once from the kit
and once from the partition's stream, with the same geometry.

The port timing passes in all 12 sessions. The table gives the largest
difference, view minus layout, over the ports of each session.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 12 12 12 11 11

   * - Session
     - Ports
     - Setup
     - Hold
     - Output late
     - Output late, OCV
     - Output early, no OCV (not judged)
     - Setup, OCV (not judged)
     - Hold, OCV (not judged)
   * - ``pob_link`` SS func
     - 942
     - 0.0 ps
     - 0.0 ps
     - 1.0 ps
     - 1.0 ps
     - 18.7 ps
     - 26.5 ps
     - 20.0 ps
   * - ``pob_link`` SS shift
     - 947
     - 0.0 ps
     - 0.0 ps
     - 1.0 ps
     - 1.0 ps
     - 22.1 ps
     - 106.1 ps
     - 23.5 ps
   * - ``pob_link`` TT func
     - 942
     - 0.0 ps
     - 0.0 ps
     - 0.9 ps
     - 1.0 ps
     - 12.4 ps
     - 19.8 ps
     - 14.8 ps
   * - ``pob_link`` TT shift
     - 947
     - 0.0 ps
     - 0.0 ps
     - 0.9 ps
     - 1.0 ps
     - 16.0 ps
     - 84.8 ps
     - 17.7 ps
   * - ``pob_link`` FF func
     - 942
     - 0.0 ps
     - 0.0 ps
     - 0.8 ps
     - 0.9 ps
     - 8.9 ps
     - 17.1 ps
     - 11.8 ps
   * - ``pob_link`` FF shift
     - 947
     - 0.0 ps
     - 0.0 ps
     - 0.8 ps
     - 0.9 ps
     - 11.9 ps
     - 73.1 ps
     - 14.0 ps
   * - ``pob_top`` SS func
     - 1788
     - 0.0 ps
     - 0.0 ps
     - 0.3 ps
     - 0.3 ps
     - 24.8 ps
     - 33.1 ps
     - 32.7 ps
   * - ``pob_top`` SS shift
     - 73
     - 0.0 ps
     - 0.0 ps
     - 0.4 ps
     - 0.4 ps
     - 26.4 ps
     - 39.3 ps
     - 34.2 ps
   * - ``pob_top`` TT func
     - 1788
     - 0.0 ps
     - 0.0 ps
     - 0.3 ps
     - 0.3 ps
     - 16.6 ps
     - 24.0 ps
     - 24.1 ps
   * - ``pob_top`` TT shift
     - 73
     - 0.0 ps
     - 0.0 ps
     - 0.3 ps
     - 0.3 ps
     - 18.0 ps
     - 28.7 ps
     - 24.9 ps
   * - ``pob_top`` FF func
     - 1788
     - 0.0 ps
     - 0.0 ps
     - 0.3 ps
     - 0.4 ps
     - 12.2 ps
     - 18.9 ps
     - 18.9 ps
   * - ``pob_top`` FF shift
     - 73
     - 0.0 ps
     - 0.0 ps
     - 0.3 ps
     - 0.4 ps
     - 13.5 ps
     - 22.5 ps
     - 19.6 ps

Every unjudged difference is positive, so the view is optimistic there: a
parent sees a later early output and looser input constraints than the
layout has. When you time a parent with these views you must add at least
the unjudged figure of the corner as hold margin at the outputs and as setup
and hold margin at the inputs, or time the parent flat. The partition's shift
view is furthest off at ``scan_en``, whose tree spans the partition, and the
project's flat timing (``make sta-flat``) covers the top with its partitions.

The scan outputs carry arcs in the functional views although the functional
SDC cuts their paths (4 in the partition, 20 at the top). A parent must cut
them too.

Bad input
---------

``make handoff-check-fails`` copies the partition's view at SS in ``func``,
adds 50 ps to the rise table of the clock-to-output arc of ``cpl_valid``,
and runs the view session of the port timing on the copy against the
layout session of the normal run. The check must fail on the late output
arrival at ``cpl_valid``. On ``link-f5`` it failed there by 49.7 ps without
OCV and 52.2 ps with it, and on nothing else.

Results on the release-4 build
------------------------------

``make handoff THREADS=3`` was run on the layouts of ``make signoff``'s
``release-4`` build (commit eef4391, runs/release-4.rst), the build of
release 1.0, beside that run's top sign-off. It built every file
and read each one back in 1,695 s of wall time and exited with no failure.
The layout check, the port layout check and the port timing check pass at
both levels (23, 13 and 97 items). In the Gray-bus report all ten buses
pass, with at most 83.6 ps of spread (``g_lane[2].u_lane/u_read_ptr``) and
207.0 ps of datapath delay (``g_lane[1].u_lane/u_read_ptr``) at SS, the
figures of ``release-3``, whose partition layout is the same. On the
``release-3`` build it took 1,677 s at 8 threads.

Gray-bus skew report
====================

``gray_skew.rpt`` is written by the project's Gray-bus check
(``scripts/sta/gray_skew.tcl``, see *Project checks*, section Timing and layout
checks) from the partition's final layout. Its three sessions, one for each
corner, keep every bit's arrival beside their results, and the script then
assembles the report from them. The report holds the check's own verdict,
and ``make handoff`` fails when a bus fails.

On the layout of ``link-f5`` all ten buses pass, with at most 96.7 ps of
spread and 301.2 ps of datapath delay at SS (``g_lane[1].u_lane/u_read_ptr``,
``core_clk`` to ``rx_clk_1``), against 250 ps and 1.0 ns. Assembled from the
sessions of ``make sta-gray-fails``, the report marks the bus with the far bit
(``u_tx/u_write_ptr``, 940.7 ps of spread at SS) as failing and exits
non-zero.

What was not checked
====================

* The partition cell inside the top's GDS was not compared with the
  partition's own GDS.
* The netlists, SPEF and SDC files are copies and are not read back on
  their own. The port timing reads the databases and SPEF files that they
  were written from.
* The hand-off was run on two fresh ``make signoff`` builds, ``release-3``
  and ``release-4``.
