Whole sign-off runs of the top on top-r8
========================================

Runs ``so-top-3`` and ``so-top-4`` are whole ``signoff`` runs of ``pob_top``
on the layout of ``top-r8``, without and with its setup ECO, both modes and
every corner, with the partition of record's views, GDS and report. Both ran
with ``--record``, so ``so-top-4``, which ran last, wrote the top's figures to
runs/signoff.csv::

    signoff run signoff/pob_top.toml -D layout=build/t8a/pob_top \
      -D link_views=build/p8/pob_link/views -D link_report=build/so_link6/report.json \
      -j 6 --record --out build/so_top3
    signoff run signoff/pob_top.toml -D layout=build/t8/pob_top \
      -D link_views=build/p8/pob_link/views -D link_report=build/so_link6/report.json \
      -j 6 --record --out build/so_top4

.. image:: top-r8.png

The verdicts::

    so-top-3: SIGNOFF FAIL pob_top (not signed off): 25 passed; failed: clocks, record;
    open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults
    so-top-4: SIGNOFF FAIL pob_top (not signed off): 25 passed; failed: clocks, record;
    open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Clocks and record fail only on their pending rows: every item of the clocks
check passed, and with ``--record`` the record check writes its figures
instead of comparing them. Both rows were read at the start of the runs and
have been removed since.

=====================  ==============================  ==============================  ==============================
figure                 ``so-top-2`` (top-r6)           ``so-top-3`` (top-r8)           ``so-top-4`` (top-r8, ECO)
=====================  ==============================  ==============================  ==============================
setup, func, SS        -247.8 ps, 816 endpoints        -25.0 ps, 10 endpoints          -4.0 ps, 1 endpoint
hold, func, FF         -29.2 ps, 4 endpoints           -0.4 ps, 1 endpoint             met
hold, shift, SS        -393.9 ps, 41 endpoints         -26.0 ps, 34 endpoints          -26.5 ps, 34 endpoints
slew over limit, SS    1,183 pins, worst 0.988 ns      150 pins, worst 0.760 ns        156 pins, worst 0.759 ns
load over limit, SS    48 pins, worst 144.2 fF         none                            none
ports without buffer   1,068                           1,068                           1,068
port skew, SS          65.1 ps (limit 58.8 ps)         27.7 ps                         27.7 ps
clock-pin slew, TT     120.3 ps (limit 60 ps)          44.0 ps                         44.0 ps
IR drop VDD / VSS      0.88% / 1.04%                   0.77% / 1.07%                   0.89% / 1.07%
power                  85.5 mW                         84.3 mW                         84.3 mW
routed wire            945,321 um                      902,852 um                      902,880 um
DRC, LVS               pass                            pass (66,516 stock markers)     pass (66,383 stock markers)
=====================  ==============================  ==============================  ==============================

The remaining setup miss is the scan engine's retire loop
(``retire_ptr[4]`` to ``next_passed`` of ``g_scan[1]``), which the setup ECO
brought from -25 ps on its estimate to +5.8 ps and which read -4.0 ps after
routing. The shift-mode hold misses are the register port's inputs
(``reg_addr`` and ``reg_wdata`` to ``hold_addr`` and ``hold_wdata``). They
appeared because the port's tree is now delayed to the core tree in shift,
and the flow's test-pins-free SDC did not time those inputs on ``scan_clk``,
so no repair saw them; it does from commit 1476b37. The 41 D paths from the
port's tree to the core tree that missed by 394 ps in ``so-top-2`` now meet
hold.

Of the 150 slew misses of ``so-top-3``, 33 are on the inputs of placement
buffers and 16 on the routed repair's own slew buffers (``load_slew*``). Why
those nets came out slow after the repair was not traced. The lane and transmit ports reach the partitions' pins directly,
since the partitions sit on the south edge with their pins at the ports, so
the port-buffer rule cannot be met without a row of buffers between them.

Mutants: 30 of 30 caught in the whole draw, 17 of 20 in control logic; the
three control survivors are 96, 99 and 103, as in runs/bench-m4.rst.
