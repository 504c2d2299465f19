Flat core clock check on top-r11
================================

On ``top-r11`` the flat core clock check read 455.4 ps of skew at SS over
50,174 registers. From commit 320d242 each partition's ``scan_clk`` pin is
driven from the core clock net, and the check collected the tree's registers
by structural fanout from the ``core_clk`` port. The fanout therefore ran
through the four ``scan_clk`` pins and the partitions' test multiplexers into
the lane and transmit trees, and the latency of those clocks was mixed into
the core clock's figure.

The check now stops the flat core tree at the cells that the partitions'
``scan_clk`` pins drive (four input buffers on ``top-r11``). A register that
the port reaches only through such a pin is left out and counted in an info
row. A register that the port also reaches some other way, for example through
the functional leg of a multiplexer behind a stop, stays in. The rule reads
the netlist only, so both modes count the same registers.

Commands (commit 04197e3 for the check scripts, merged in c6e4674)::

    make -k sta-clock-flat BUILD=build/clk/chk STA_TOP_DIR=build/none \
      STA_LINK_DIR=build/so_link8 STA_TOP_LAYOUT=build/t12/pob_top \
      STA_LINK_LAYOUT=build/p8/pob_link STA_TOP_DB=build/t12/pob_top/final.odb \
      STA_LINK_DB=build/p8/pob_link/final.odb
    make sta-clock-flat-fails (same variables, BUILD=build/clk/fails)

Report lines::

    func_ss   core_clk tree behind scan_clk     7692   INFO  registers reached from core_clk only
                                                              through the partitions' scan_clk pins (4 pins), left out
    func_ss   core_clk tree skew             90.2 ps  <= 100 ps  PASS    42482 registers
    func_ss   core_clk tree insertion       567.9 ps  <= 595 ps  PASS    from the core_clk pin

Results
-------

=================  ============================  ============================  ======
session            before (50,174 registers)     after (42,482 registers)      result
=================  ============================  ============================  ======
func SS            455.4 ps skew                 90.2 ps, 567.9 ps insertion   PASS
func TT            343.9 ps                      73.2 ps, 426.5 ps             PASS
func FF            280.2 ps                      64.0 ps, 345.8 ps             PASS
shift SS           141.5 ps                      90.2 ps                       PASS
shift TT           not recorded                  73.2 ps                       PASS
shift FF           not recorded                  64.0 ps                       PASS
=================  ============================  ============================  ======

The 42,482 registers are the count of ``top-r8`` and ``top-r10``, where the
``scan_clk`` pins were fed apart from the core tree. The 7,692 left out are
four times the partition's 1,923 lane and transmit registers (435, 434, 434
and 435 on the lane clocks, 185 on ``tx_clk``), which the partition's own
clock check judges. Insertion in shift is listed and not judged.

Failing case
------------

``make sta-clock-flat-fails`` copies the top's final netlist with ``u_link0``'s
``rx_clk_0`` pin moved onto the ``core_clk`` port, so that lane 0 of link 0
is reached from the core clock around its ``scan_clk`` pin and the rule must
keep its 435 registers. The check failed as it should: 42,917 registers,
428.6 ps of skew at SS in func. A rule that dropped every register behind
``scan_clk`` would pass this netlist, so the case tests the part of the rule
that keeps registers. Each of its sessions also fails one row, a partially
annotated driver, since the moved pin is not in the top's SPEF.

Not run: ``make sta-fails`` as a whole, and the check on ``top-r8``'s layout.
