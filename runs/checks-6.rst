Project checks on top-r12
=========================

The project's own checks ran on the final layout of ``top-r12``
(``build/t14``), against the partition of record (``so-link-8``, layout of
``link-f5``), with the top's netlist and SPEF from the flow::

    make -k sta-flat sta-clock-flat sta-layers sta-slvt BUILD=build/chk_t14 STA_TOP_DIR=build/none \
      STA_LINK_DIR=build/so_link8 STA_TOP_LAYOUT=build/t14/pob_top STA_LINK_LAYOUT=build/p8/pob_link \
      STA_TOP_DB=build/t14/pob_top/final.odb STA_LINK_DB=build/p8/pob_link/final.odb -j 3
    SCAN_NETLIST=build/t14/pob_top/final.v SCAN_LINK_NETLIST=build/p8/pob_link/final.v \
      make check-scan-shift-top BUILD=build/chk_t14
    CHECK_DB=build/t14/pob_top/final.odb openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

Results
-------

=============================  =====================================  ==============  =======
check                          ``top-r12``                            limit           result
=============================  =====================================  ==============  =======
flat timing, func, SS          setup +6.6 ps, hold +4.5 ps            0               PASS
flat timing, func, FF          setup +323.5 ps, hold +0.8 ps          0               PASS
flat timing, shift, SS         hold -4.3 ps on one endpoint           0               FAIL
flat timing, shift, FF         hold +3.9 ps                           0               PASS
flat core clock, func          90.3 ps skew and 565.2 ps insertion    100, 595 ps     PASS
                               at SS, 63.1 and 414.3 ps at TT, 53.8
                               and 334.0 ps at FF, 42,482 registers
flat core clock, shift         the same skew at each corner           100 ps          PASS
routing layers                 33.6% of the M7 tracks free, no strap  33.3% free      PASS
                               in a blockage
SLVT share                     90 of 51,115 top cells (0.2%), none    28%             PASS
                               in the partition
scan shift, top                ``SCAN-SHIFT PASS pob_top``, 1,306 s   every bit       PASS
floorplan                      58 items                               all             PASS
=============================  =====================================  ==============  =======

The shift miss is a single endpoint at SS::

    min_delay/hold group scan_clk
    u_order.u_split.skid_data_n[224]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  594.20  589.95   -4.25 (VIOLATED)

On ``top-r11`` flat shift hold at SS was +16.1 ps. The sign-off run of this
layout (``so-top-6``, runs/top-r12.rst) names the path's start, the port
``scan_in[3]``, so the miss is on the chain's input at the top and not
between flip-flops, and it reads -2.0 ps there. The flow's own timing of the
final extraction reads hold +16.4 ps at SS and +5.6 ps at FF, since it times
the top's inputs with the functional constraints.

Not run: the IR sum (it reads the sign-off run's report) and the
Gray-bus spread, which is a partition check and the partition is unchanged.
