# pob_link scan shift mode

source /opt/signoff/sdc.tcl

# scan clock
# The top's test multiplexer puts scan_clk on the core_clk pin in this mode, so the one clock enters at both
# pins. The lane and transmit clocks are deselected inside the partition and are not defined.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# Hold the test multiplexers on scan_clk and every scan flip-flop and clock gate in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester ports
set tester_inputs [get_ports {scan_in* core_rst iss_* cfg_enable rdc_ready}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# lane ports and tx_rst
# The top drives these from its ports through one strip buffer each, while its own tree brings scan_clk
# to both clock pins about 190 ps (FF) and 330 ps (SS) after its root. The derates on that share of the
# tree are missing here, where the clock pins are ideal. Flat timing read the top's lane data up to 25 ps
# ahead of the mean arrival at FF, so the hold side starts 40 ps before it.
set lane_inputs [get_ports {rx_data_* rx_ctrl_* rx_rst_* tx_rst}]
set_input_delay {*}$scan_outside -max 5000 $lane_inputs
set_input_delay {*}$scan_outside -min -40 $lane_inputs
