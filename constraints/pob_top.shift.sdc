# pob_top scan shift mode

source /opt/signoff/sdc.tcl

# scan clock
# The test multiplexers at the core and register clock roots and inside each partition select scan_clk, so
# no functional clock is defined in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so they take 10% each way.
foreach sram {fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# test pins
# Hold the test multiplexers on scan_clk and every scan flip-flop and clock gate in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Hold the lane and transmit clocks low. They reach only the test multiplexers inside the partitions, which
# select scan_clk in this mode, but the partitions' views do not show the multiplexers.
set_case_analysis 0 [get_ports {link*_rx_clk_* link*_tx_clk}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester ports
set tester_inputs [get_ports {scan_in* core_rst fab_req_valid fab_req_last fab_req_hdr* fab_req_data* fab_rsp_ready
  reg_rst reg_req reg_write reg_addr* reg_wdata* link*_rx_data_* link*_rx_ctrl_* link*_rx_rst_* link*_tx_rst}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
