Partition rebuilt from the committed flow
=========================================

Run ``link-r2`` is ``make link-final views BUILD=build/r2 THREADS=4`` of
``pob_link`` from synthesis, at commit 941ed89. It follows the ``make
signoff`` rebuild of commit 8abfc4f (``build/release``), whose partition
build stopped in the routed repair. Both have the netlist of ``link-f5``,
which differs only in its ``src`` attributes.

.. image:: link-r2.png

Cause
-----

The rebuild at 8abfc4f parted from ``link-f5`` in the three stages that time
the functional SDC with the test pins free (global placement, placement and
the routed repair). The tree and global route hold the pins, as sign-off
does, and stayed close to ``link-f5``::

    global placement: setup WNS -123.7 ps, TNS -5632.9 ps, worst hold -0.9 ps
    placed: setup WNS -82.9 ps, TNS -447.2 ps, worst hold -0.7 ps
    routed, extracted: setup WNS -98.0 ps, TNS -657.1 ps, worst hold -29.5 ps
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tx/tx_data\[1\]$_DFFE_PP_/QN'
      and net 'u_tx/_00095_' at grid (32205, 6555): found route to 1 pins, expected 3

Commit 5ae2e63 defines ``core_clk`` on the ``scan_clk`` pin as well, because
the top drives that pin from the core clock net. With ``test_mode`` held at 0
that source ends at the scan inputs of the five test multiplexers. With the
pins free the multiplexers pass it, so every lane and transmit register is
clocked by ``core_clk`` besides its own clock and ``scan_clk``. Two kinds of
path that no mode has then fail:

- The transmit outputs are timed from ``core_clk`` registers under the
  1 ns bound to ``tx_clk`` less the 900 ps output delay, which leaves 100 ps
  from the register's clock pin.
- The chains that enter a lane or transmit tree, through their lockup
  latches, are timed at the core period between the core tree and that tree.

``link-f5``'s own placed database, timed as the placement stage times it,
shows the whole difference::

    SDC of 8a073fe: setup WNS 46.5 ps, TNS 0.0 ps    u_tx/tx_data[1] clocked by tx_clk scan_clk
    SDC of 8abfc4f: setup WNS -117.1 ps, TNS -4764.2 ps    clocked by core_clk tx_clk scan_clk
      tx_data[2] (output)                                 100.00  217.05 -117.05 (VIOLATED)
      g_lane[0].u_lane/g_entry[9].stored[26]$_DFF_P_/SI  1099.28 1210.92 -111.64 (VIOLATED)

The placed database of the failed rebuild reads -82.9 ps with the SDC of
8abfc4f and +46.2 ps with the fix below.

The crash follows from these paths. In ``link-f5`` the routed repair found no
setup violation, so ``repair_timing`` never rebuilt a net from its global
route. In the rebuild it took on 130 endpoints (the worst on
``u_tx/read_row[2]$_SDFFE_PP0P_/SI``), failed to buffer the nets of the
transmit output registers (RSZ-0075 on ``tx_data[2]``, ``[4]``, ``[97]`` and
``[3]``) and stopped on the net of ``tx_data[1]``. The fault of the resizer on
such a net was not looked into further.

No other change since ``link-f5`` moved the placement. Global placement and
placement of ``link-r2`` repeat ``link-f5``'s logs line for line, and the
placed DEF differs in the orientation of two cells.

Fix
---

With the test pins free, the functional SDC now defines ``core_clk`` on the
``core_clk`` pin alone, as it did when ``link-f5`` was built. The scan paths
keep ``scan_clk``, which the same view already defines on both pins. Sign-off
and the views hold the test pins, so they read the SDC exactly as
``so-link-8`` did. The tree and global route hold the pins too, and keep the
second source. Placement buffers the ``scan_clk`` input again
(``input buffer: scan_clk``), as in ``link-f5``.

Results
-------

=====================================  ===============  ==================  ===============
flow figure (SS unless noted)          ``link-f5``      rebuild at 8abfc4f  ``link-r2``
=====================================  ===============  ==================  ===============
global placement, setup WNS            +48.4 ps         -123.7 ps           +48.4 ps
placed, setup WNS / TNS                +46.5 / 0 ps     -82.9 / -447.2 ps   +46.5 / 0 ps
placed, cell area (utilization)        5,541.1 um2      5,589.7 um2         5,541.1 um2
                                       (53.9%)          (54.3%)             (53.9%)
tree before its repair, setup WNS      -57.0 ps         -52.2 ps            -57.0 ps
tree after repair, setup / hold        +4.3 / +1.5 ps   +1.9 / +0.7 ps      +4.3 / +1.7 ps
shift tree skew at SS                  117.7 ps         85.1 ps             86.6 ps
global route, before / after repair    +7.0 / +23.4 ps  +6.5 / +10.1 ps     +7.1 / +10.3 ps
detailed route, violations by pass     13,700 to 0      13,417 to 0         13,467 to 0
routed, extracted, setup / hold        +15.7 / -48.5    -98.0 / -29.5       +24.4 / -40.6
routed repair, setup endpoints         none             130, RSZ-0074       none
routed repair, hold buffers            356              not reached         330
routed repair, router passes           1,092 to 0       not reached         15,395 to 0
final setup / hold (flow)              +15.4 / +5.7     not reached         +18.9 / +1.0
final cell area (utilization)          6,033.1 um2      not reached         5,955.4 um2
                                       (58.6%)                              (57.9%)
=====================================  ===============  ==================  ===============

``link-f5`` was built at seven threads in two parts (up to the tree on the
flow of 8a073fe, from global route on that of c12dfb7), the rebuild at
8abfc4f at eight and ``link-r2`` at four. Detailed route of ``link-r2`` took
51 minutes. The tree and shift figures of
``link-r2`` follow the later tree script and the held view with the second
``core_clk`` source, like the rebuild's. Its repair at global route met the
10 ps margin on one endpoint, where ``link-f5``'s went to +23.4 ps on seven.

The routed repair found no setup violation, so it never rebuilt a net from
its global route. It routes more nets again than in ``link-f5`` (780 touched,
1,827 neighbours and 5,024 nets whose M2 wires run onto their own M2 pins,
against 707), since commits 4ae0b09 and 087c0d6 came after ``link-f5``. Its
router began at 15,395 violations, where ``link-f5``'s began at 1,092, and the
stage took 47 minutes. It ended with no violation.

The final database meets the flow's setup with more room than ``link-f5``
and hold with less. The worst hold path is an ``iss_data`` input into a
transmit row at FF, as in ``link-f1``::

    Startpoint: iss_data[116] (input port clocked by core_clk)
    Endpoint: u_tx/g_row[13].data_stored[116]$_DFF_P_
                                   1.0   slack (MET)

The routed repair keeps 6 ps of hold, so about 5 ps were lost between its
estimate and the final extraction. Sign-off read hold 0.1 ps below the flow on ``link-f5``
(+5.6 against +5.7 ps), so ``link-r2`` is close to the limit there.

Not run
-------

``link-r2`` reached ``final.odb``, its GDS and its views in 2 hours at
four threads. The whole ``signoff`` run was not made on it, because it takes
about 45 minutes. Only its slack check was started (``signoff run
signoff/pob_link.toml -D layout=build/r2/pob_link -j 3 --only slack --out
build/r2_so_slack``), with the result given below. Until a whole run passes,
``link-f5`` stays the partition of record.

It fails on two shift-mode hold paths at FF, from lane inputs into their
capture registers, and passes the other 29 items, with setup +12.8 ps::

    FAIL  slack        29 of 30 items passed, 250 s
            fail hold/shift/FF: -0.000844 ns (at least 0), rx_data_2[30] to g_lane[2].u_lane/data_pin[30]$_DFF_P_/D;
              2 of 21804 endpoints miss, by 0.00147 ns in all
    figures: period_ns=1.176 setup_slack_ns=0.012774 hold_slack_ns=-0.000844

The flow times these inputs in shift only at the shift hold stage, before
routing. The shift tree of ``link-r2`` differs from ``link-f5``'s (86.6
against 117.7 ps of skew at SS), and its cause was not looked into. The next
step is a hold repair of the lane inputs under the shift SDC after routing,
or a look at why the tree changed.

``make check-port-budgets`` fails on ``tx_rst`` (the SDC counts it from the
mean arrival, the table from the pin). It fails the same way with the SDC of
8abfc4f, and the pending row ``tx_rst_budget`` covers it.
