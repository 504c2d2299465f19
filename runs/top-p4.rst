Top placed on propagated partition views
========================================

Runs ``link-p6`` and ``top-p4`` are one ``make top-place THREADS=4`` from the
partition's synthesis at ``EB_DEPTH`` 10 to the placed top, 34 min 39 s in
all. They differ from ``link-p5`` and ``top-p2`` in two script changes made
after ``top-p3``: ``views.tcl`` propagates the clocks before it writes the
timing models, and ``place.tcl`` marks the link nets do-not-touch before
global placement.

.. image:: top-p4.png

Results
-------

=====================================  ================  ================
figure                                 ``top-p2``        ``top-p4``
=====================================  ================  ================
die                                    409.70 x 230.04   409.70 x 230.04
worst setup slack, core_clk (SS)       +50.3 ps          +62.5 ps
worst setup slack, all groups (SS)     +50.3 ps          +62.5 ps
worst hold slack, transmit outputs     -138.5 ps         -4.5 ps
worst hold slack, all other groups     not recorded      +9.0 ps
hold buffers inserted                  755               756
final global placement overflow        0.0985            0.0989
placed instances                       77,775            77,782
utilization                            59.6%             59.6%
=====================================  ================  ================

``link-p6`` gave +54.8 ps of core setup slack, +10.9 ps of hold slack and
53.0% utilization at four threads, against +55.9 ps and 52.9% for ``link-p5``
at eight.

The worst core path of the top starts at a load counter of the allocator and
runs through 25 cells of the allocator, the release pick and the splitter back
into the allocation pointer, 1,050 ps at SS::

    core_clk u_order/u_alloc/load[16] -> u_order/u_alloc/alloc_ptr[15]  arrival 1049.9  slack 62.5

The transmit outputs now arrive 5.2 ps after the partition's clock pin at FF,
which is the flip-flop and output buffer of the partition without any clock
tree, against 10 ps of hold uncertainty::

    0.0    0.0    0.0 ^ u_link0/tx_clk (pob_link)
    5.2   14.6    5.2    5.2 v u_link0/tx_head (pob_link)

The top cannot repair this, because those nets are kept free of buffers. The
partition's own transmit tree delays these outputs by its insertion, so the
figure must be judged again on views of the partition after its clock tree.

Not checked
-----------

Clocks are ideal at both levels. The 4.5 ps hold miss stays open until the
partition has a clock tree. The top's own logic is 67,468 cells, against the
ceiling of 24,000.
