Partition rerun and its sign-off
================================

Run ``link-f3`` is ``make link-final views THREADS=8`` on the RTL with the
deskew fix (commit 07b7c2e), from synthesis to GDS and views in
``build/pob_link``, with the routed repair stage now in the flow
(``route_hold.tcl``: untouched cells locked, test pins free, hold margin
6 ps). Run ``so-link-2`` is ``signoff run signoff/pob_link.toml -D
layout=build/pob_link -j 6 --out build/so_link2`` on it, every check, both
modes and every corner (26 min).

.. image:: link-f3.png

The verdict::

    SIGNOFF FAIL pob_link (not signed off): 18 passed; failed: power, ir, slack, electrical, sdc; open: mutants, gatesim, clocks, record

Passed: lock, design, size, structure, placement, lvs, crossings, equiv, grid,
parasitics, corners, bench, routing, coverage, rtl, constrained, exceptions
and drc. Power and sdc fail only on pending rows that no longer fail, so they
pass on their own figures (5.41 mW).

Figures
-------

=============================  ================  ================
figure                         ``so-link-1``     ``so-link-2``
=============================  ================  ================
setup slack func SS            +5.7 ps           -5.7 ps
hold slack func SS / FF        -0.3 / -1.5 ps    +5.6 ps (worst)
hold slack shift SS            -54.7 ps          passes
worst clock-pin slew at TT     65.4 ps           64.4 ps
static drop VDD / VSS          not run           0.90 / 0.75%
mutants caught                 not run           25 of 30
gatesim                        fails             fails
die, utilization               10,733 um2, 56.7  10,733 um2, 57.4
=============================  ================  ================

The routed repair added 339 cells, rerouted 685 nets and routed with no
violation, and every hold check passes in both modes at every corner.

Misses and their causes
-----------------------

Setup misses by 5.7 ps at SS on four paths from ``iss_hdr[0]`` into the
enable of a transmit row's clock gate::

    fail setup/func/SS: -0.005698 ns (at least 0), iss_hdr[0] to u_tx/g_row[4].u_data_gate/u_icg/ENA; 4 of 21800 endpoints miss

The flow's own extraction read -3.7 ps. The routed repair now repairs setup
with a 5 ps margin ahead of hold. Rerun on the same routed database
(``link-e2``, ``build/e2``), the flow reads +14.9 ps of setup and +5.2 ps of
hold.

The clock-pin slew at TT is 64.4 ps against 60 on 17 lane capture registers.
One BUFx16f drives all 34 capture registers of a lane, and the farthest see
the slew. The capture branch now fans out to groups of at most 12 neighbours,
each with its own BUFx16f.

The static drop is 0.90% on VDD and 0.75% on VSS against the partition's 0.5%.
The drop map (worst cell drop in mV by 10 um square, north edge on top) shows
it in the band along the north edge, east of the middle, where the port
drivers of ``rdc`` and the ``iss`` input buffers stand::

    110  0.56  0.89  0.87  0.90  0.65  1.40  2.78  3.59  5.70  6.27
    100  0.10  0.59  0.64  0.52  0.15  0.32  0.34  0.43  0.43  0.22
     90  0.52  0.43  0.62  0.52  0.17  0.17  0.15  0.12  0.13  0.14

The M5 straps carry up to 165 uA each into that band, but the drop sits in
the M1 and M2 rails between straps 5.4 um apart, and east of the last strap
at x = 88 um the rails are fed from one side. The M5 strap pitch is now
2.7 um.

Gatesim fails on every run from a random start, on both netlists, with an
assertion of the top's link allocation at 48 ns (a link's free transmit rows
above their number). The RTL has settled since ``so-link-1``, so the cause is
not an edit during the run; it is being traced. Mutants: 25 of 30, the same
survivors as in ``bench-m2`` (deskew hold limit, the transmit FIFO read half
leaving reset early, the decode enable).

Not checked
-----------

``link-e2`` was not run through sign-off. The grid, branch and repair changes
go into the next whole partition run.
