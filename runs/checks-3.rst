Project checks on the routed top
================================

The project's own checks ran for the first time on a routed top, reading the
netlists and SPEFs of the whole sign-off runs ``so-top-2`` (layout of
``top-r6``) and ``so-link-6`` (layout of ``link-f5``), at commit 7840f0d::

    make -k sta-flat sta-clock-flat sta-layers sta-slvt BUILD=build/chk_t6 \
      STA_TOP_DIR=build/so_top2 STA_LINK_DIR=build/so_link6 \
      STA_TOP_LAYOUT=build/t6/pob_top STA_LINK_LAYOUT=build/p8/pob_link \
      STA_TOP_DB=build/t6/pob_top/final.odb STA_LINK_DB=build/p8/pob_link/final.odb
    make sta-ir BUILD=build/chk_t6 STA_TOP_DIR=build/so_top2 STA_LINK_DIR=build/so_link6
    SCAN_NETLIST=build/t6/pob_top/final.v SCAN_LINK_NETLIST=build/p8/pob_link/final.v \
      make check-scan-shift-top BUILD=build/chk_t6

Unannotated drivers
-------------------

The first flat runs, on ``so-top-1``, failed every session on 1,636
unannotated drivers. Every one of them drives no load: the 41 unread input
ports, the trees' dummy loads and unused outputs, for which neither SPEF has a
net. The flat loader now counts only drivers with a load (7840f0d). It passes
with 0 on ``so-top-1``'s SPEF and fails on a copy with 50 nets removed::

    unannotated drivers with a load        50  <= 0   FAIL    first: u_order.g_scan\[2\].u_scan.retire_ptr\[4\]$_SDFFE_PP0P_/QN
    unannotated drivers without a load   1636         INFO    no net to annotate

Results
-------

===============================  ======================================  ==============  =======
check                            figure                                  limit           result
===============================  ======================================  ==============  =======
flat timing, func, SS            setup -247.8 ps, hold -31.9 ps          0               FAIL
flat timing, func, FF            setup +210.4 ps, hold -29.2 ps          0               FAIL
flat timing, shift, SS           setup +4,192.0 ps, hold -394.1 ps       0               FAIL
flat timing, shift, FF           setup +4,505.5 ps, hold -227.7 ps       0               FAIL
flat core clock, func, SS        193.3 ps skew, 717.3 ps insertion       100, 595 ps     FAIL
flat core clock, func, TT        153.6 ps skew, 552.6 ps insertion       100, 595 ps     FAIL
flat core clock, func, FF        132.0 ps skew, 460.5 ps insertion       100, 595 ps     FAIL
flat core clock, shift, SS       193.3 ps skew, 873.7 ps from scan_clk   100, 595 ps     FAIL
flat core clock, shift, FF       132.0 ps skew, 516.8 ps from scan_clk   100, 595 ps     FAIL
IR drop, both levels             VDD 1.17%, VSS 1.36%                    2.0%            PASS
                                 (top 0.88% and 1.04%, partition
                                 0.29% and 0.32%)
routing layers                   M6 in the partition, M7 at the top,     33.3% free      PASS
                                 33.6% of the M7 tracks free
SLVT share                       0% at both levels                       28%             PASS
scan shift, top                  20 chains, 50,221 flip-flops            every bit       PASS
===============================  ======================================  ==============  =======

Flat timing gives the same worst slacks as sign-off's run on the partition
views (setup -247.8 ps, func hold -31.9 ps, shift hold -394 ps), because the
worst paths of each kind lie in the top's own logic. The flat clock covers 42,482 registers over the top and the
four partitions. The partitions' registers lie 224 to 268 ps behind their
pins, and the top reaches their pins through delay chains that it balances to
them; the top's own registers span 550.0 to 674.0 ps at SS in the flow's
report, so both the spread and the latest arrival miss.

The scan shift simulation flushed a pattern through all 20 chains of the
top's final netlist with the partition's, in 1,627 s::

    scan_shift: 50221 scan flip-flops, 50221 on a chain
    scan_shift: chain 19 shifted 200 bits through 2715 flip-flops, inverted
    SCAN-SHIFT PASS pob_top

The same flat checks on ``so-top-1`` (layout of ``top-r5``, build/chk_t5)
read setup -437.9 ps, shift hold -347.4 ps and an IR-drop sum of 1.38% on VDD
and 1.25% on VSS; routing layers and the SLVT share passed there too. Its flat
clock session at SS, run before the loader fix, read 213.5 ps of skew and
807.2 ps of insertion; the other sessions of that check were stopped.
