Top placed on partitions at EB_DEPTH 10
=======================================

Run ``top-s2`` synthesizes ``pob_top`` with the partitions as black boxes, and
``top-p2`` places it on the views that ``make views`` wrote from ``link-p5``
(``make top-place BUILD=build/rel THREADS=8``, 21 min 41 s from the partition's
synthesis). The register-port reset is now registered on ``reg_clk`` before it
crosses, which removes the only failing path of ``top-p1`` (-2,547.8 ps, the
3.5 ns port budget counted against the 1 ns crossing bound).

.. image:: top-p2.png

==================================  ========================================
figure                              value
==================================  ========================================
synthesized cells, flip-flops       67,480, 10,970
die                                 409.70 x 230.04 um (1.78:1)
worst setup slack, core_clk (SS)    +50.3 ps
worst setup slack, all clocks       +50.3 ps
worst hold slack (FF)               -138.5 ps, see below
hold buffers inserted               755
final global placement overflow     0.0985
cell area, partitions included      55,362.2 um2
utilization                         59.6%
placed instances                    77,775
==================================  ========================================

The worst core path runs from the hold-queue head to the next entry's passed
bits in ``u_order/u_holdq``, with 50.3 ps of slack.

The hold misses are all on the transmit outputs, from ``u_linkN/tx_clk`` to
``linkN_tx_valid`` and ``linkN_tx_data``::

    u_link0/tx_valid (pob_link)  -128.8 -128.8 ^
                                 -138.5   slack (VIOLATED)

The fast view of the partition gives a clock-to-output of -128.8 ps. The view
was written from a placed partition with no clock tree; why its arc comes out
negative was not examined in this run. The miss is judged again on views of
the routed partition, and stays open until then.

Not done: scan chains, clock trees, routing. The top's own logic is 67,480
cells against the specification's 24,000 (signoff/pending).
