Top routed on the track grid
============================

Run ``top-r5`` took ``pob_top`` (netlist of ``top-r4``, frozen RTL) from the
floorplan in ``build/t5`` with the centre SRAM columns 40 um apart and every
bank and partition on the track grid, on the views of ``link-f4`` (same
outline and pins as ``link-f5``), ``make top-final`` at eight threads.

.. image:: top-r5.png

=====================  ==========  ==========  ===========  =====================================
stage                  setup WNS   TNS         worst hold   note
=====================  ==========  ==========  ===========  =====================================
placed                 +5.0 ps     0           -16.1 ps     56.9%, 51,912 instances
clock tree, repaired   +4.4 ps     0           -2.9 ps      28 balance buffers
global route           -407.1 ps   -97.8 ns    -133.6 ps    overflow 0, 949,893 um of wire
balanced at route      -400.7 ps   -97.8 ns    -119.2 ps
detailed route                                              0 violations, 2,707 s
routed, extracted      -415.5 ps   -101.1 ns   -402.8 ps    flow's extraction
=====================  ==========  ==========  ===========  =====================================

Pin access passed, and the detailed router cleared the pin escape of the
centre column that stopped ``top-r4``: it converged from 20,007 violations
after its first pass to none. The clock tree of the top's own registers spread
further than in ``top-r4``::

    clock      corner  sinks    min_ps   mean_ps    max_ps   skew_ps
    core_clk   ss       6706     475.1     543.3     606.2     131.2     after the tree
    core_clk   ss       6706     574.6     629.8     746.6     172.0     global route, balanced

The routed repair (hold only at the top) found 1,635 hold misses and inserted
27 buffers before its limits, then routed 9,014 nets again. Its detailed route
went from 10,357 violations to 1,212 and then stopped the session in its third
pass::

    [ERROR DRT-1231] Pin u_order.u_fence.update_word\[23\]$_DFF_P_/SE does not have access point

The stage's retry, which drops such a net's wire and routes again, was not
reached: the error ended the OpenROAD session itself rather than returning to
the script. So the top has no final database, GDS or sign-off run from this
run; ``routed.odb`` (0 violations, before the repair) is its latest layout.

Next
----

Setup (-415 ps), hold (-403 ps) and the clock spread (172 ps, latest 747 ps)
are far from the specification, so the top needs its clock tree built to the
routed wires and its long paths repaired before a sign-off run can judge more
than the layout checks.
