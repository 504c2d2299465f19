Partition rebuilt from the committed flow
=========================================

Run ``link-r2`` is ``make link-final views BUILD=build/r2 THREADS=4`` of
``pob_link`` from synthesis, at commit 941ed89. It follows the ``make
signoff`` rebuild of commit 8abfc4f (``build/release``), whose partition
build stopped in the routed repair. Both have the netlist of ``link-f5``,
which differs only in its ``src`` attributes.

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
detailed route, violations by pass    13,700 to 0      13,417 to 0         13,467 to 0
routed, extracted, setup / hold        +15.7 / -48.5    -98.0 / -29.5       +24.4 / -40.6
routed repair, setup endpoints         none             130, RSZ-0074       none
routed repair, hold buffers            356              not reached         330
final setup / hold (flow)              +15.4 / +5.7     not reached         not reached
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
router began at 15,395 violations, where ``link-f5``'s began at 1,092, and it
had not finished its second pass 40 minutes into the stage.

Not run
-------

When this record was written, ``link-r2`` was still in the router of its
routed repair, so it had no ``eco.odb``, ``final.odb``, GDS or views, and
its final figures are missing from the table. No ``signoff`` run was made on it,
whole or in part. Until one passes, ``link-f5`` stays the partition of record,
and the fix is checked only by the flow's own timing up to the routed
extraction.

``make check-port-budgets`` fails on ``tx_rst`` (the SDC counts it from the
mean arrival, the table from the pin). It fails the same way with the SDC of
8abfc4f, and the pending row ``tx_rst_budget`` covers it.
