Project checks on top-r8
========================

The project's own checks ran on the layout of ``top-r8``, with and without
its setup ECO, against the partition of record (``so-link-6``, layout of
``link-f5``). The top's netlist and SPEF are the flow's final ones, since the
checks started before the whole sign-off runs had written theirs; the
partition's come from its sign-off run::

    make -k sta-clock-flat sta-flat BUILD=build/chk_t8 STA_TOP_DIR=build/none \
      STA_LINK_DIR=build/so_link6 STA_TOP_LAYOUT=build/t8a/pob_top STA_LINK_LAYOUT=build/p8/pob_link \
      STA_TOP_DB=build/t8a/pob_top/final.odb STA_LINK_DB=build/p8/pob_link/final.odb
    make -k sta-clock-flat sta-flat sta-layers sta-slvt BUILD=build/chk_t8e STA_TOP_DIR=build/none \
      STA_LINK_DIR=build/so_link6 STA_TOP_LAYOUT=build/t8/pob_top STA_LINK_LAYOUT=build/p8/pob_link \
      STA_TOP_DB=build/t8/pob_top/final.odb STA_LINK_DB=build/p8/pob_link/final.odb
    make sta-ir BUILD=build/chk_t8e STA_TOP_DIR=build/so_top4 STA_LINK_DIR=build/so_link6
    SCAN_NETLIST=build/t8/pob_top/final.v SCAN_LINK_NETLIST=build/p8/pob_link/final.v \
      make check-scan-shift-top BUILD=build/chk_t8e

Results
-------

=============================  =====================================  =====================================  ==============  =======
check                          ``top-r8`` without ECO (build/t8a)     ``top-r8`` with ECO (build/t8)         limit           result
=============================  =====================================  =====================================  ==============  =======
flat core clock, func, SS      89.9 ps skew, 576.1 ps insertion       89.9 ps skew, 576.1 ps insertion       100, 595 ps     PASS
flat core clock, func, TT      68.6 ps, 425.2 ps                      68.5 ps, 425.2 ps                      100, 595 ps     PASS
flat core clock, func, FF      56.5 ps, 338.8 ps                      56.5 ps, 338.8 ps                      100, 595 ps     PASS
flat core clock, shift         89.9 ps skew at SS                     89.9 ps skew at SS, 68.5 ps at TT      100 ps          PASS
flat timing, func, SS          setup -35.1 ps, hold +9.4 ps           setup -4.0 ps, hold +17.8 ps           0               FAIL
flat timing, func, FF          setup +321.5 ps, hold -0.4 ps          setup +321.7 ps, hold +5.6 ps          0               FAIL
flat timing, shift, SS         hold -86.1 ps (TNS -3.22 ns)           hold -86.2 ps (TNS -3.16 ns)           0               FAIL
flat timing, shift, FF         hold -21.5 ps                          hold -21.1 ps                          0               FAIL
routing layers                 not run                                M6 in the partition, M7 at the top,    33.3% free      PASS
                                                                      33.6% of the M7 tracks free
SLVT share                     not run                                0% at both levels                      28%             PASS
scan shift, top                not run                                20 chains, 50,221 flip-flops           every bit       PASS
IR drop, both levels           not run                                VDD 1.18%, VSS 1.38% (top 0.89% and    2.0%            PASS
                                                                      1.07% in so-top-4, partition 0.29%
                                                                      and 0.32%)
=============================  =====================================  =====================================  ==============  =======

The scan shift simulation flushed a pattern through all 20 chains of the
final netlist with the setup ECO in 1,231 s (``SCAN-SHIFT PASS pob_top``).

The flat core clock covers 42,482 registers of the top and the four
partitions. Against ``top-r6`` (193.3 ps of skew and 717.3 ps of insertion
at SS, runs/checks-3.rst) both limits are now met at every corner. In
``shift`` the insertion from ``scan_clk`` is listed but not judged (675.2 ps
at SS).

Flat timing agrees with sign-off on the top's own worst paths: the retire
loop at -4.0 ps with the ECO (``so-top-4``) and the partition-to-response
path at -35.1 ps without it (sign-off: -25.0 ps, from the partition's view).

Shift-mode hold inside the partitions
-------------------------------------

The shift misses that only flat timing sees lie inside the partitions, on
the transmit side's reset synchronizers::

    u_link1/u_tx/u_write_reset/u_sync/stage[0][2]$_DFF_P_/D   605.77  519.56  -86.21 (VIOLATED)

The launching register is on the transmit tree, which the partition takes from
its ``scan_clk`` pin in ``shift``; the capturing one is on the partition's
core tree behind its ``core_clk`` pin. At the top, ``scan_clk`` reached all
four partitions from one BUFx4 at its port (95 fF, 314 ps of slew), so each
partition's own input buffer took 227 ps, and the transmit registers were
clocked at 432.6 ps against 597.7 ps on the core tree. The partition's own
sign-off times both pins as clocked at once, so the miss shows only flat.
Commit 371e49b gives ``scan_clk`` a trunk of its own to the partitions and
delays each partition's scan tap until its pin meets its ``core_clk`` pin.
Run through the tree and shift stages on the same placement (``build/t8s``),
the pins came 32.0 to 113.0 ps before their ``core_clk`` pins and 7.2 to
19.7 ps after 9 buffers. That layout was not routed, so the flat figure is
not yet measured with the fix.
