First placement of the top
==========================

Run ``top-p1`` is the first ``make top-place`` of ``pob_top``. The four
partitions are black boxes, read from the LEF and Liberty that ``make views``
wrote from the placed ``pob_link`` of ``link-p2`` (100.44 x 124.20 um). Its
figures are estimates, because the SRAM views are typical only and the
partition views come from a placed block with ideal clocks.

.. image:: top-p1.png

Partitions are the four frames on the south edge, SRAMs the narrow frames
above them. Each colour is one unit of the top. The large green areas are
``u_order``, whose four scan engines the placer spreads over the band.

Outline
-------

The partitions sit flush with the core's south edge, 12 um apart, in R0. The
band above them holds the two SRAM columns of the centre (hold-queue halves
below, fence banks above, the left column mirrored) and a strip under the
north edge for the fabric and register port registers. The band needs 99.9 um,
so the die came out at 439.94 x 238.68 um, 1.84:1. The write trackers stand on
the outer side of each partition's band, those of links 0 and 1 mirrored, so
that every SRAM's pins face the logic. M7 blockages cover the first 3.2 um of
every 9.6 um of the outline.

Results
-------

=====================================  ===============
figure                                 value
=====================================  ===============
synthesized cells, flip-flops          67,463, 10,970
placed instances                       84,192
worst setup slack, core_clk (SS)       +55.2 ps
worst setup slack, all groups (SS)     -2,547.8 ps
worst hold slack (SS and FF)           +8.8 ps
hold buffers inserted                  5,461
final global placement overflow        0.0995
cell area (partitions and SRAMs in)    62,759.9 um2
utilization                            60.6%
=====================================  ===============

The worst core path runs through the allocator, the release pick and the
splitter back into the allocator, 27 cells and 1,057 ps at SS::

    Startpoint: u_order/u_alloc/read_credits[12]$_SDFF_PP0_
    Endpoint: u_order/u_alloc/alloc_ptr[15]$_SDFFE_PP0P_
                              55.2   slack (MET)

The only failing endpoint is the register-port reset::

    Startpoint: reg_rst (input port clocked by reg_clk)
    Endpoint: u_regs/u_reg_rst_sync/stage[0][0]$_DFF_P_
                     3500.0 3500.0 ^ input external delay
                     1000.0 1000.0   max_delay
                            -2530.8   slack (VIOLATED)

The 1 ns bound from ``reg_clk`` to ``core_clk`` in the SDC also covers the
port itself, whose input delay alone is 3.5 ns. This is a constraint to
correct, not a path to repair. The worst hold endpoints after repair are SRAM
inputs, which need 60 ps of hold in their view.

Cause and fix
-------------

``buffer_ports`` and hold repair put 1,902 cells into the 12 um channel between
partitions 0 and 1, and as many into the others, because every lane and
transmit pin of the top lies straight under its partition pin and the nearest
rows are in the channels. The partition buffers its own pins, so ``place.tcl``
now marks each net that joins a ``link*`` port to a partition pin and nothing
else as do-not-touch. ``top-p2`` is the run with that change.

The top contains 67,451 cells of its own, against the plan's 12,000 and the
ceiling of 24,000 in the locked limits. The four scan engines take 23,036 of
them, the four slices 23,516 and the splitter 4,737. This needs an RTL
decision and is reported, not changed here.

Not checked
-----------

``check_setup`` leaves out ``scan_out[19:4]``, which come from the partitions'
unstitched chains and have no arc yet.
