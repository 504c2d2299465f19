# pob_top functional mode

source /opt/signoff/sdc.tcl

# The flow may set POB_TEST_PINS=free to leave test_mode and scan_en open, so that placement and repair
# also see the shift paths on scan_clk. Under sign-off (SIGNOFF_MODE set) the pins are always held.
set test_pins_free [expr {[info exists ::env(POB_TEST_PINS)] && $::env(POB_TEST_PINS) eq "free" &&
  ![info exists ::env(SIGNOFF_MODE)]}]

# core clock
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# lane and transmit clocks of the four links
foreach link {0 1 2 3} {
  foreach lane {0 1 2 3} {
    create_clock -name link${link}_rx_clk_$lane -period 1999.4 [get_ports link${link}_rx_clk_$lane]
  }
  create_clock -name link${link}_tx_clk -period 2000 [get_ports link${link}_tx_clk]
}
set_clock_uncertainty -setup 60 [get_clocks {link*_rx_clk_* link*_tx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {link*_rx_clk_* link*_tx_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so they take 10% each way.
foreach sram {fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# test pins
if {$test_pins_free} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 35 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  # scan_clk and the functional clocks take turns on the same trees behind the test multiplexers.
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk reg_clk link*_rx_clk_* link*_tx_clk}]
} else {
  # Hold the test multiplexers on the functional clocks and the clock gates on their enables.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # Hold scan_in low, as the die does outside test, because with scan_en low no register takes it.
  set_case_analysis 0 [get_ports scan_in*]
  # Hold scan_clk low, as the die does outside test.
  set_case_analysis 0 [get_ports scan_clk]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# register port crossing
# reg_clk is asynchronous to the core clock, and the handshake passes its request, acknowledge and resets
# through synchronizers, with address and data held stable behind them. Bound each path to 1 ns of datapath,
# without clock latency, and drop its hold check, which has no meaning between unrelated edges.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# fabric ports and core reset
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst fab_req_valid fab_req_last fab_req_hdr* fab_req_data* fab_rsp_ready}]
set_input_delay {*}$core_outside -max 590 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_last fab_rsp_tag* fab_rsp_status* fab_rsp_data*}]
set_output_delay {*}$core_outside -max 590 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_rst reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 3500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 3500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# lane and transmit ports, from each clock pin
foreach link {0 1 2 3} {
  foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list link${link}_rx_data_$lane* link${link}_rx_ctrl_$lane link${link}_rx_rst_$lane]]
    set_input_delay -clock link${link}_rx_clk_$lane -max 800 $lane_inputs
    set_input_delay -clock link${link}_rx_clk_$lane -min 100 $lane_inputs
  }
  set transmit_outputs [get_ports [list link${link}_tx_valid link${link}_tx_head link${link}_tx_data*]]
  set_input_delay -clock link${link}_tx_clk -max 800 [get_ports link${link}_tx_rst]
  set_input_delay -clock link${link}_tx_clk -min 100 [get_ports link${link}_tx_rst]
  set_output_delay -clock link${link}_tx_clk -max 900 $transmit_outputs
  set_output_delay -clock link${link}_tx_clk -min 0 $transmit_outputs
}

# scan ports
if {$test_pins_free} {
  set scan_outside [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* scan_en test_mode}]
  set_output_delay {*}$scan_outside -max 5000 [get_ports scan_out*]
  set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
  # The shift mode times the tester's other top-level ports on scan_clk too. They get the same budgets
  # here, so that the flow repairs their shift-mode hold with the rest: the register port's inputs missed
  # it by 26 ps in sign-off once the port's tree came later in shift (so-top-3).
  set tester_inputs [get_ports {core_rst fab_req_valid fab_req_last fab_req_hdr* fab_req_data* fab_rsp_ready
    reg_rst reg_req reg_write reg_addr* reg_wdata*}]
  set tester_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_last fab_rsp_tag* fab_rsp_status* fab_rsp_data*
    reg_ack reg_rdata*}]
  set_input_delay {*}$scan_outside -max 5000 -add_delay $tester_inputs
  set_input_delay {*}$scan_outside -min 0 -add_delay $tester_inputs
  set_output_delay {*}$scan_outside -max 5000 -add_delay $tester_outputs
  set_output_delay {*}$scan_outside -min 0 -add_delay $tester_outputs
} else {
  # find the chain ends
  set stitched 0
  foreach cell [get_fanin -to [get_ports scan_out*] -flat -startpoints_only -only_cells] {
    if {[get_full_name $cell] ne ""} {
      set stitched 1
    }
  }

  # scan_out carries no data while scan_en is low. Its chains can end on registers of any clock, so it gets
  # a delay on each clock and its paths are cut. Before the chains are stitched it is tied low.
  foreach clock [all_clocks] {
    set_output_delay -clock $clock -max 590 -add_delay [get_ports scan_out*]
    set_output_delay -clock $clock -min 0 -add_delay [get_ports scan_out*]
  }
  if {$stitched} {
    set_false_path -to [get_ports scan_out*]
  }
}
