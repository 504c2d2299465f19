Top clock tree built around the partitions and SRAMs
====================================================

Run ``top-r8`` took the placed database of ``top-r7`` (``top-r6``'s
placement at a density of 0.30, frozen RTL) through a new clock tree, global
and detailed route, the routed repair and fill, in ``build/t8`` at eight
threads, on the views of the partition of record (``link-f5``). The flow is
that of commits 25ca888 (tree) and 7300ff5 (routed repair). Its final
database without the setup ECO is ``build/t8a``, and sign-off run
``so-top-3`` was made on it.

.. image:: top-r8.png

Cause
-----

In ``so-top-2`` the top's registers were clocked 550 to 674 ps after
``core_clk`` and the flat tree read 717.3 ps of insertion. The tree builder
put the four partitions, the eight SRAMs and the clock gates on one macro tree
and balanced its 3,326 free registers to it with 99 delay buffers, in chains
of up to 18, so that the top's registers waited for the partitions' own
250 ps of insertion. The same chains clocked two SRAMs 180 ps apart on the
worst setup path::

    0.6715 ^ u_order.u_fence.u_odd.u_ram/clk (fakeram7_256x34)
    1.6664 ^ u_order.u_holdq.u_ram_low.u_ram/wclk (fakeregfile_128x64)   (one period later)

In shift mode the register port's tree, which is built apart from the core
tree since ``reg_clk`` is asynchronous, reached its registers 400 ps before
the core's gated branches, and sign-off, which times the scan flip-flops' D
pins with ``scan_en`` held, read 394 ps of hold on 41 paths from
``hold_addr`` to ``access_addr``.

Fix
---

- The partitions' ``core_clk`` pins and the SRAMs' clock pins leave the net
  before the tree is built (``cts.tcl``). The builder then inserts 35 delay
  buffers instead of 101.
- ``macro_clocks.tcl`` hangs each SRAM on a buffer beside its nearest leaf
  buffer, 2.8 to 14.8 um away, so that it is clocked with that leaf's
  registers. The partitions get a trunk of BUFx12 every 80 um at most from
  the test multiplexer, south to just above their pins and then east and
  west, with a tap for each pin. The top's own tree is then delayed at its
  root until its registers' mean meets the latest partition's (4 buffers).
- The branch balance hoists a gate branch that comes more than 30 ps after
  the free registers to the next level of the tree (11 after the tree, 13 at
  global route), and delays the early ones as before.
- Buffers on the register multiplexer's scan input bring the port's tree to
  the core tree's mean under ``scan_clk`` (12 buffers, 281.5 to 602.4 ps
  against 585.8 ps). This moves neither tree in the functional mode.

Clock figures
-------------

Registers of the top at SS, from the flow's reports, with each partition's
registers counted at its pin arrival plus its own mean insertion:

====================================  ==============  =============  ======================
stage                                 ``top-r7``      ``top-r8``     partitions (``top-r8``)
====================================  ==============  =============  ======================
tree, before repair                   503.1-631.4     473.7-579.0    443.6-509.4
global route, after balance           519.1-637.2     479.2-570.9    493.9-500.3
final                                 (none)          469.6-572.1
====================================  ==============  =============  ======================

Timing figures
--------------

==========================  ==========  ===========  ===========  =============================
stage                       setup WNS   TNS          worst hold   note
==========================  ==========  ===========  ===========  =============================
tree, after repair          -48.4 ps    -48.4 ps     -1.9 ps      ``top-r7``: -43.8 ps
global route, balanced      -37.2 ps    -246.6 ps    -18.5 ps     ``top-r7``: -75.6 ps, -3.09 ns
routed, extracted           -39.2 ps    -140.2 ps    -53.8 ps     ``top-r7``: -79.8 ps, -4.38 ns, -349 ps
final (``build/t8a``)       -25.0 ps    -94.6 ps     -0.8 ps      18 setup endpoints
==========================  ==========  ===========  ===========  =============================

Hold figures from global route on are the flow's, with the test pins free, so
they include the shift-mode paths. The detailed route reached 0 violations,
and the routed repair placed 150 buffers and resized 147 cells for slew, and
inserted 1,958 hold buffers (2,108 cells in all). At 2% of the cells that
repair had stopped at its buffer limit with -21.4 ps left; most of the 1,367
endpoints short of its 6 ps margin were scan inputs whose neighbours the
branch balance at global route had moved apart. It then routed 4,438 changed
and 2,834 neighbouring nets to 0 violations.

Without the setup ECO, 18 endpoints miss setup, the worst on the path from a
partition's completion tag to the response port register
(``u_link2/rdc_tag[2]`` to ``u_merge.out_beat_n[149]``, -25.0 ps), and 150 pins are over the slew limit at SS, 33 of them on the inputs of
placement buffers and 16 on the routed repair's own slew buffers; why those
nets came out slow after the repair was not traced.

Setup ECO
---------

The new setup ECO stage (``setup_eco.tcl``, commits c76b785 and 88fd8c6)
runs the routed repair again on ``eco.odb`` with its own extraction. Its
setup repair resized 23 cells and reached +5.8 ps on its estimate for all
18 endpoints; its hold repair added 53 buffers; 195 changed and 281
neighbouring nets were routed again to 0 violations::

    final |       0 |      23 |        0 |      0 |     1 |    +0.0% |    5.760 |   -83901.0 |        0.0 |      0 | u_order.g_scan\[1\].u_scan.next_passed$_SDFF_PP0_/D

After routing and fill, one endpoint still misses, on the scan engine's
retire loop (``retire_ptr`` to ``next_passed``)::

    final: setup WNS -4.0 ps, TNS -4.0 ps, worst hold 5.6 ps

Its first try stopped on RSZ-0074 in ``repair_design`` at a net whose stored
guides reach only one of its two pins, after the setup repair had met its
margin. A ``global_route`` call added ahead of the repair printed nothing and
changed nothing, so the stage now leaves slew to the first routed repair.

==============================  ==========  ==========  ===========  ==============================
final                           setup WNS   TNS         worst hold   cells, area
==============================  ==========  ==========  ===========  ==============================
without setup ECO (build/t8a)   -25.0 ps    -94.6 ps    -0.8 ps      59,497, 52,835.7 um2
with setup ECO (build/t8)       -4.0 ps     -4.0 ps     +5.6 ps      59,550, 52,840.2 um2
==============================  ==========  ==========  ===========  ==============================

Stage times at eight threads (seven for the ECO): tree 299 s, global route
1,047 s, detailed route 2,240 s, routed repair 1,705 s, setup ECO 1,528 s.

What went wrong
---------------

- ``route_hold.tcl`` was edited while this run's routed repair was running.
  The session stopped on an error in the edited text after it had written
  ``eco.odb`` and its route figures, so the stage's exit status is a failure
  although its database is complete. The stage was not run again.
- The partitions' scan inputs are still clocked apart from their core tree
  in shift. See runs/checks-4.rst.
