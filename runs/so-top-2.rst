Whole sign-off run of the top on top-r6
=======================================

Run ``so-top-2`` is the whole ``signoff`` run of ``pob_top`` on the layout of
``top-r6`` (``build/t6``), both modes and every corner, with the partition of
record's views, GDS and report, at commit 465a898 before the mutant check of
runs/bench-m4.rst was merged::

    signoff run signoff/pob_top.toml -D layout=build/t6/pob_top \
      -D link_views=build/p8/pob_link/views -D link_report=build/so_link6/report.json \
      -j 6 --out build/so_top2

.. image:: top-r6.png

The verdict::

    SIGNOFF FAIL pob_top (not signed off): 25 passed; failed: slack, clocks,
    electrical, record; open: size; not applicable: frozen, antenna, rebuilt,
    faults

Against ``so-top-1`` (layout of ``top-r5``) structure now passes, with the
lockup latch and the 41 reserved or unused inputs listed.

=====================  ==============================  ==============================
figure                 ``so-top-1`` (top-r5)           ``so-top-2`` (top-r6)
=====================  ==============================  ==============================
setup, func, SS        -437.9 ps, 785 endpoints        -247.8 ps, 816 endpoints
hold, func, FF         -49.4 ps, 107 endpoints         -29.2 ps, 4 endpoints
hold, shift, SS        -347.1 ps, 42 endpoints         -393.9 ps, 41 endpoints
slew over limit, SS    1,471 pins, worst 1.081 ns      1,183 pins, worst 0.988 ns
load over limit, SS    62 pins, worst 150.4 fF         48 pins, worst 144.2 fF
port skew, SS          72.2 ps (limit 58.8 ps)         65.1 ps
clock-pin slew, TT     211.5 ps (limit 60 ps)          120.3 ps
IR drop VDD / VSS      1.09% / 0.94%                   0.88% / 1.04%
routed wire            848,581 um                      945,321 um
DRC, LVS               pass                            pass (62,813 stock markers)
=====================  ==============================  ==============================

The setup miss moved from the slices' read tables to the path from the odd
fence bank's read data to the hold queue's low half, which crosses the centre
column. The shift-mode hold misses are the D paths from the register port's
tree to the core tree, which ``top-r6``'s routed repair left out because it
held the test pins (runs/top-r6.rst). The slew and load misses are the long
nets that the top's flow does not repair after the tree.

The mutant draw is that of ``so-top-1``: 29 of 30 caught in the whole draw
and 17 of 20 in control logic. The four survivors are treated in
runs/bench-m4.rst, where survivor 25 is caught by a check added after this
run.
