Partition routed to GDS
=======================

Runs ``link-g1`` to ``link-f1`` take the trees of ``link-c5`` through global
route, detailed route, fill, extraction, GDS and views (``make link-final views
THREADS=6``). Signal routing is M2 to M6 and clock routing M4 to M6, as stored
at the floorplan. ``link-e1`` tried a hold repair on the routed layout and
failed.

.. image:: link-f1.png

Global route
------------

The first global route (``link-g1``) had no overflow and was -7.1 ps short of
setup. Its hold repair with a 3 ps margin found 7,479 endpoints inside the
margin, against a worst real miss of -2.0 ps, and made no progress in several
minutes on routed estimates, so the run was stopped. ``link-g2`` repairs hold
at global route without a margin::

    Total          1323324        401596           30.35%             0 /  0 /  0
    global route: setup WNS -7.1 ps, TNS -28.0 ps, worst hold -2.0 ps
    [INFO RSZ-0046] Found 18 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    repair at global route: setup WNS 9.2 ps, TNS 0.0 ps, worst hold -1.4 ps

M2 and M3 carry 46% and 51% of their resources and M6 almost nothing, so no
congestion map was needed. With no overflow and setup met, detailed routing was
started.

Detailed route
--------------

The router converged in seven iterations to no violation::

    Number of violations = 12438.   (iteration 0)
    Number of violations = 1503.
    Number of violations = 1020.
    Number of violations = 23.
    Number of violations = 5.
    Number of violations = 5.
    Number of violations = 0.

It took 41 min at six threads, 7 min of it in pin access. The first final stage
(``link-f1``), with fill and extraction, met setup but missed hold on the
issue data port::

    Startpoint: iss_data[203] (input port clocked by core_clk)
    Endpoint: u_tx/g_row[13].data_stored[203]$_DFF_P_
                                  -7.0   slack (VIOLATED)

Every miss was an ``iss_data`` bit into the gated transmit rows, whose leaves
sit late against the core tree's mean arrival, from which the port's hold
budget of 0 counts. ``link-e1`` (``make link-route-hold``, ``route_hold.tcl``)
read the extracted SPEF, repaired hold with a 2 ps margin (355 endpoints, worst
-7.0 to -1.4 ps), dropped the wires of the 1,355 nets whose pins changed or
moved and routed again. The router stopped after 17 minutes on a net that the
repair had not touched::

    [ERROR DRT-1231] Pin u_rdc/g_entry\[3\].stored\[156\]$_DFF_P_/SE does not have access point

There was no time left for a second round, so ``link-f1`` stays the final
database and the hold misses stand in the pending list. The next round must
drop the wires of the nets that the router names as well.

Results
-------

Figures of ``link-f1`` from ``reports/final_figures.txt`` and
``final_trees.rpt``, with parasitics extracted by OpenRCX (one rule set, so the
SS, TT and FF SPEF files carry the same RC).

=====================================  ================================
figure                                 ``link-f1``
=====================================  ================================
die (routed)                           92.88 x 115.56 um, 10,733 um2
cell area, utilization of the core     5,837.9 um2, 56.7%
instances (fill left out)              28,616
worst setup slack SS / TT / FF         +11.4 / +131.1 / +185.7 ps
total negative setup slack SS          0
worst hold slack SS / TT / FF          -5.6 / -5.1 / -7.0 ps (``iss_data``)
router violations                      0
antenna violations (no ASAP7 rules)    0 nets, 0 pins
wire length, vias                      236,464 um, 355,496
=====================================  ================================

==========  ===============  ===============  ===============
clock       SS mean / skew   TT mean / skew   FF mean / skew
==========  ===============  ===============  ===============
core_clk    244.2 / 40.8     176.9 / 29.5     137.9 / 22.8
rx_clk_0    173.7 / 68.7     123.8 / 49.3      95.8 / 38.7
rx_clk_1    178.8 / 67.5     127.6 / 46.9      98.8 / 36.3
rx_clk_2    174.2 / 69.4     124.4 / 50.5      96.1 / 39.1
rx_clk_3    171.4 / 61.2     122.8 / 40.2      94.9 / 27.9
tx_clk      114.8 / 57.8      82.6 / 42.3      63.7 / 33.2
==========  ===============  ===============  ===============

The latest lane register sees its clock 193 ps after the pin at SS, so every
lane and transmit tree meets 80 ps of skew and 350 ps of insertion.

Stage times at six threads: global placement 196 s, stitch 7 s, repair and
legalization 97 s, tree 283 s, shift hold 45 s, global route 123 s, detailed
route 2,458 s, fill, extraction and reports 133 s, GDS and picture under
a minute, three views 143 s.

Not checked
-----------

The figures come from the flow's own sessions. Sign-off's figures are in
``so-link-1``. Hold of the shift mode was not reported at the final stage.
