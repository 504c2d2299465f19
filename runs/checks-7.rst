Project checks on top-r13
=========================

The project's own checks ran on the final layout of ``top-r13``
(``build/t15``), against the partition of record (``so-link-8``, layout of
``link-f5``), with the top's netlist and SPEF from the flow, at commit
8abfc4f::

    make -k sta-flat sta-clock-flat sta-layers sta-slvt BUILD=build/chk_t15 STA_TOP_DIR=build/none \
      STA_LINK_DIR=build/so_link8 STA_TOP_LAYOUT=build/t15/pob_top STA_LINK_LAYOUT=build/p8/pob_link \
      STA_TOP_DB=build/t15/pob_top/final.odb STA_LINK_DB=build/p8/pob_link/final.odb -j 3
    SCAN_NETLIST=build/t15/pob_top/final.v SCAN_LINK_NETLIST=build/p8/pob_link/final.v \
      make check-scan-shift-top BUILD=build/chk_t15
    CHECK_DB=build/t15/pob_top/final.odb openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

Results
-------

=============================  =====================================  ==============  =======
check                          ``top-r13``                            limit           result
=============================  =====================================  ==============  =======
flat timing, func, SS          setup +6.9 ps, hold +16.4 ps           0               PASS
flat timing, func, FF          setup +323.4 ps, hold +4.3 ps          0               PASS
flat timing, shift, SS         hold +11.2 ps                          0               PASS
flat timing, shift, FF         hold +4.3 ps                           0               PASS
flat core clock, func          90.4 ps skew and 565.2 ps insertion    100, 595 ps     PASS
                               at SS, 63.1 and 414.4 ps at TT, 53.8
                               and 334.0 ps at FF, 42,482 registers
flat core clock, shift         the same skew at each corner           100 ps          PASS
routing layers                 33.6% of the M7 tracks free, no strap  33.3% free      PASS
                               in a blockage
SLVT share                     91 of 51,331 top cells (0.2%), none    28%             PASS
                               in the partition
scan shift, top                ``SCAN-SHIFT PASS pob_top``, 1,420 s   every bit       PASS
floorplan                      58 items                               all             PASS
=============================  =====================================  ==============  =======

The shift-mode hold miss of ``top-r12`` (-4.3 ps at SS on
``u_order.u_split.skid_data_n[224]``, runs/checks-6.rst) is gone with the
closing ECO's hold repair under ``scan_clk`` (runs/top-r13.rst).

Not run: the IR sum, which reads the sign-off run's report, and the
Gray-bus spread, which is a partition check on an unchanged partition.
