Partition on the settled RTL and its sign-off
=============================================

Run ``link-f4`` is ``make link-final views THREADS=7`` in ``build/p4`` on the
RTL of commit 8a073fe (the FIFO reset fix), from synthesis to GDS, with the
M5 straps 2.7 um apart, the lane capture branches fanned out to groups of at
most 12, and the routed repair keeping a 5 ps setup margin. Its views were then
written with ``make views`` as merged functional and shift models. Run
``so-link-3`` is ``signoff run signoff/pob_link.toml -D layout=build/p4/pob_link
-j 6 --record --out build/so_link3``, every check, both modes and every corner
(28 min). A run started on the same flow in ``build/p3`` before the FIFO fix
was stopped at detailed route.

.. image:: link-f4.png

The verdict::

    SIGNOFF FAIL pob_link (not signed off): 22 passed; failed: gatesim, ir, clocks, record; open: slack

Gatesim, ir, clocks and record fail only on pending rows that no longer fail:
each passes on its own figures. The one real miss is setup, by 0.19 ps::

    fail setup/func/SS: -0.000193 ns (at least 0), iss_hdr[1] to u_tx/g_row[8].u_data_gate/u_icg/ENA; 1 of 21800 endpoints miss

Figures
-------

=============================  ================  ================
figure                         ``so-link-2``     ``so-link-3``
=============================  ================  ================
setup slack func SS            -5.7 ps           -0.19 ps
hold slack (worst)             +5.6 ps           +5.3 ps
worst clock-pin slew at TT     64.4 ps           passes
static drop VDD / VSS          0.90 / 0.75%      passes (0.5% limit)
gatesim from random starts     every run fails   22 of 22 items pass
mutants caught                 25 of 30          26 of 30 (bar 26)
DRC, LVS                       pass              pass
power                          5.41 mW           5.49 mW
die, final utilization         10,733 um2, 57.4  10,733 um2, 58.6
=============================  ================  ================

The flow's own extraction read +4.2 ps of setup on this database, sign-off's
-0.19 ps. The routed repair now keeps a 10 ps setup margin; that rerun
(``link-e3``, ``build/p5``) was not yet signed off when this record was
written. The four mutant survivors are the deskew hold limit, the read half
of the transmit FIFO reset leaving early (two) and one synchronizer stage of
a lane read pointer, as in runs/bench-m3.rst.

``--record`` wrote the run's figures to ``runs/signoff.csv``.
