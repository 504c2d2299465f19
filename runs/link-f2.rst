Partition rerun with the sign-off fixes
=======================================

Run ``link-f2`` is ``make link-final views BUILD=build/r2 THREADS=6``, the
whole partition flow from the floorplan in a folder of its own, after the
fixes that ``so-link-1`` asked for. ``build/pob_link`` keeps ``link-f1``, the
database that sign-off judged.

.. image:: link-f2.png

Changes
-------

======================================  ==================================================================
change                                  file
======================================  ==================================================================
``scan_clk`` gets an input buffer       ``place.tcl`` (``buffer_ports`` skips it as a clock in the flow)
chain reorder keeps the input buffer    ``cts.tcl`` (the first SI was hung on the raw ``scan_in`` net)
capture branch ends in a BUFx16f        ``cts.tcl`` (a BUFx8 gave 65.4 ps of clock slew at TT)
``tx_rst`` counts from the mean         ``constraints/pob_link.func.sdc`` (``at_mean_arrival tx_clk``)
======================================  ==================================================================

The chains, the global placement and the trees came out as in ``link-f1``. The
capture branches now need two head buffers to stay at most 70 ps ahead of
their trees, against one before::

    capture branch of rx_clk_0: 104.5 ps ahead of its tree with 0 head buffers
    capture branch of rx_clk_0: 51.3 ps ahead of its tree with 2 head buffers
    capture branch of rx_clk_3: 121.3 ps ahead of its tree with 0 head buffers
    capture branch of rx_clk_3: 69.4 ps ahead of its tree with 2 head buffers

The tree stage wrote ``cts.odb`` and then stopped with
``invalid command name "ports/cts_trees.rpt"``, because ``cts.tcl`` was edited
in the tree while OpenROAD was still reading it. The stage's database was
complete, so the run went on from it without the stage's reports.

Results
-------

=====================================  =============  =============
figure                                 ``link-f1``    ``link-f2``
=====================================  =============  =============
worst setup slack SS                   +11.4 ps       +8.8 ps
worst hold slack SS / FF               -5.6 / -7.0    -6.1 / -6.0 ps
shift hold after its repair            +3.4 ps        +2.5 ps
global route overflow                  0              0
router violations                      0              0
cell area, utilization                 5,837.9, 56.7  5,890.6, 57.3
instances (fill left out)              28,616         29,327
detailed route                         2,458 s        1,999 s
=====================================  =============  =============

==========  ===============  ===============
clock       SS mean / skew   FF mean / skew
==========  ===============  ===============
core_clk    242.2 / 40.7     137.0 / 23.7
rx_clk_0    171.8 / 53.2      95.2 / 28.4
rx_clk_1    182.3 / 50.0     100.7 / 24.6
rx_clk_2    179.4 / 53.8      98.7 / 29.7
rx_clk_3    171.8 / 69.6      95.1 / 32.0
tx_clk      117.7 / 64.2      66.1 / 37.0
==========  ===============  ===============

The functional hold misses on ``iss_data`` into the gated transmit rows remain
(-6.1 ps at SS in the flow's own extraction, -0.3 ps in sign-off's for
``link-f1``). They need the hold repair on the routed layout of ``link-e1`` to
route through.

Partial sign-off
----------------

``signoff run signoff/pob_link.toml -D layout=build/r2/pob_link --only
slack,clocks,electrical,sdc --out build/so_link_r2 -j 6`` was started on
``link-f2`` with 13 minutes left in the session. Its first two checks::

    FAIL  electrical   13 of 14 items passed, 120 s
            fail pending/port_buffers: nothing fails under the pending row pob_link:electrical:port_buffers: remove the row
    FAIL  slack        24 of 30 items passed, 122 s
            fail hold/func/SS: -0.002631 ns (at least 0), iss_data[227] to u_tx/g_row[2].data_stored[227]$_DFF_P_/D; 4 of 21717 endpoints miss
            fail hold/func/FF: -0.0018 ns (at least 0), iss_data[215] to u_tx/g_row[5].data_stored[215]$_DFF_P_/D; 11 of 21717 endpoints miss
            fail hold/shift/SS: -0.022736 ns (at least 0), scan_in[2] to u_tx/g_row[13].data_stored[142]$_DFF_P_/SI; 3 of 21804 endpoints miss

The port buffers are fixed. Shift hold improved from -54.7 to -22.7 ps at SS
but still misses: the first flip-flop of a chain sits on a late gated leaf
while the scan input's hold budget of 0 counts from the mean arrival, and the
shift-mode repair before routing did not hold after it. The functional hold
misses on ``iss_data`` stay at -2.6 ps (SS) and -1.8 ps (FF). The clocks and
sdc checks had not ended when this record was written, so the clock slew and
the ``tx_rst`` budget of ``link-f2`` are unchecked.

Not checked
-----------

No whole sign-off run was made on ``link-f2``, and the pending rows still
describe ``link-f1``.
