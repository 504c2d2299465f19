Top placed after the cell cut
=============================

Run ``top-p5`` places the flat netlist of ``top-s3`` on the partition views of
``link-p6`` (copied, not rebuilt), with ``make top-place THREADS=4``, 26 min
30 s from the netlist.

.. image:: top-p5.png

Results
-------

=====================================  ================  ================
figure                                 ``top-p4``        ``top-p5``
=====================================  ================  ================
synthesized cells                      67,480            45,689
worst setup slack, core_clk (SS)       +62.5 ps          +45.0 ps
total negative setup slack             0                 0
worst hold slack, transmit outputs     -4.5 ps           -4.5 ps
final global placement overflow        0.0989            0.1000
placed instances                       77,782            55,459
cell area, partitions included         55,362.5 um2      52,543.9 um2
utilization                            59.6%             56.6%
=====================================  ================  ================

The worst core path now runs in the scan engine of link 1, from the retire
pointer through the search for the first incomplete tag to ``next_passed``::

    u_order.g_scan[1].u_scan.retire_ptr[5] -> u_order.g_scan[1].u_scan.next_passed  arrival 1062.1  slack 45.0

Ports of the partitions
-----------------------

A separate session on ``placed.odb`` with the flow's constraints (test pins
free, clock gating checks of the test multiplexers dropped as in
``place.tcl``) gives these core arrivals at the partition pins, ideal clocks:

=====================================  ==========  ==========================
path                                   arrival     budget
=====================================  ==========  ==========================
stage 3 registers to ``iss_*``         393.6 ps    600 ps at the partition
merge grants to ``rdc_ready``          260.9 ps    700 ps at the partition
``rdc_valid`` pin to the merge          441 ps     541 ps after the pin's
                                                   600 ps
``rdc_data`` pin to the port register  74 ps       541 ps
=====================================  ==========  ==========================

The issue bus therefore meets the partition's input budget from the centre
column, and the read data meets its output budget straight into the
response port register.

Not checked
-----------

Clocks are ideal. The transmit outputs keep the -4.5 ps hold miss of
``top-p4``, which waits for a partition with a clock tree. One scan input pin
of a bitmap flip-flop is 3.6 ps over its 320 ps slew limit after placement.
The arrivals at the partition pins come from estimated parasitics of the
placement, not from routing.
