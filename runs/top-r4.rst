Top on the partition grid through global route, and its detailed route
=======================================================================

Run ``top-r4`` took ``pob_top`` on the frozen RTL (synthesized from commit
8a073fe) from synthesis in ``build/t4``, on the views of the partition of
record (``link-f4``), at eight threads, with the partitions on the 1.728 um
grid (103.68 um apart, 10.8 um channels, die 407.38 x 228.96 um) and the
top's repair at global route left out (``POB_GRT_REPAIR=0``).

.. image:: top-r4.png

=====================  ==========  ==========  ===========  =====================================
stage                  setup WNS   TNS         worst hold   note
=====================  ==========  ==========  ===========  =====================================
placed                 +18.6 ps    0           -16.1 ps     56.9%, 52,049 instances
clock tree, repaired   +1.6 ps     0           -2.2 ps      28 balance buffers
shift-mode hold        +4,342 ps   0           +3.3 ps      the merged views' scan arcs
global route           -337.8 ps   -76.2 ns    -113.1 ps    overflow 0, 930,007 um of wire
balanced at route      -295.2 ps   -72.7 ns    -141.5 ps    70 balance buffers
=====================  ==========  ==========  ===========  =====================================

The placed database now meets setup (+18.6 ps) and shift-mode hold, since
the views no longer carry the test_mode and capture-path arcs. The clock tree
of the top's own registers::

    clock      corner  sinks    min_ps   mean_ps    max_ps   skew_ps
    core_clk   ss       6706     440.9     505.8     537.9      97.1     after the tree
    core_clk   ss       6706     521.3     600.4     733.0     211.6     global route, balanced

Pin access passed on every partition pin. Detailed routing then stopped in
its first iteration, 5 minutes in::

    [ERROR DRT-0255] Maze Route cannot find path of net u_order.u_fence.u_even.rdata\[6\] in worker of routeBox ( 191520 167580 ) ( 195510 171570 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_order.u_fence.ram_addr\[2\] in worker of routeBox ( 191520 199500 ) ( 195510 203490 ).

All five failing boxes lie along the east edge of the even fence bank, the
mirrored SRAM of the centre column whose M4 pins face the 24 um gap between
the two SRAM columns. The pins of the fence and hold-queue banks and the
centre logic share that gap, and the SRAM rings stand 0.48 um from each
bank. The global router, which saw no overflow there, does not model pin
escape at that density.

Next
----

The centre column must give the SRAM pins room: a wider gap between the two
columns and the SRAM rings moved off the pin edges, judged by a detailed
route of the pin region before the whole run. The clock tree must also hold
its spread at global route (212 ps, latest 733 ps, against 100 ps and 595 ps).
The top has no routed database, GDS or whole sign-off run.
