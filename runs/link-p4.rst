Link partition placed on its drawn outline
==========================================

Run ``link-p4`` is ``make link-place`` of ``pob_link`` at ``EB_DEPTH`` 16, the
value in the RTL when it ran, with every flip-flop swapped to its scan twin,
the RTL clock gates, 5% OCV and the clock uncertainties of the functional SDC.
Run ``link-p3`` ran the same netlist with the previous script version and gave
the same figures to the last digit, so the flow repeats exactly at four
threads.

.. image:: link-p4.png

Each colour is one unit: the four lanes at the bottom left (orange, teal,
yellow, salmon), the transmit path (light pink) across the middle and right,
and the read-completion buffer (magenta) at the top left.

Outline
-------

The outline is drawn from the synthesized netlist, with each flip-flop counted
at its scan twin's area.

===============================  =====================
quantity                         value
===============================  =====================
cells, flip-flops                26,310, 11,644
cell area at scan                5,793.1 um2
core at 58% after 10% growth     10,987 um2
core (84:106, on the site grid)  93.96 x 117.72 um
die (1.08 um margin)             96.12 x 119.88 um
===============================  =====================

The lane pins lie on M3 in their own quarter of the south edge, each with its
clock pin at the centre of the group. The transmit pins lie on M5 over the
middle half of the south edge. The ``iss``, ``cpl``, ``rdc``, ``sts``,
``cfg``, core clock, reset and scan pins alternate between M3 and M5 along the
north edge.

Results
-------

=====================================  ==========
figure                                 value
=====================================  ==========
worst setup slack, core_clk (SS)       +62.9 ps
worst setup slack, tx_clk (SS)         +839.6 ps
worst setup slack, lane clocks (SS)    +1,062 ps
worst Gray-bus path, 1 ns bound (SS)   +355.0 ps
worst hold slack (SS / FF)             +29.9 / +10.7 ps
final global placement overflow        0.0983
placement check violations             0
cell area (taps and ties included)     5,985.0 um2
utilization                            54.1%
=====================================  ==========

The worst core paths start at the issue port, whose SDC budget leaves 576 ps
inside the partition::

    core_clk iss_hdr[0] -> u_tx/u_write_ptr/addr[2]   arrival 1049.8  slack 62.9
    core_clk rdc_ready -> u_rdc/rdc_data[98]          arrival 1012.3  slack 105.5

The worst path between registers is ``core_reset`` to
``g_lane[3].u_lane/u_read_ptr/addr[0]``, with 246 ps of slack. No path needs
an RTL change, and SLVT is not needed. The whole stage from the synthesized
netlist took 5 min 39 s at four threads (``place_time.txt``), and synthesis
about two more.

Not checked
-----------

Clocks are ideal, so the hold figures leave out the tree. The scan inputs are
tied low until the chains are stitched. Utilization is 54.1% and not 58%,
because repair added only 3% of area at this slack. The clock tree and hold
repair after it are expected to take most of the 10% growth.
