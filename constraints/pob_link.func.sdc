# pob_link functional mode

source /opt/signoff/sdc.tcl

# The flow may set POB_TEST_PINS=free to leave test_mode and scan_en open, so that placement and repair
# also see the shift paths on scan_clk. Under sign-off (SIGNOFF_MODE set) the pins are always held.
set test_pins_free [expr {[info exists ::env(POB_TEST_PINS)] && $::env(POB_TEST_PINS) eq "free" &&
  ![info exists ::env(SIGNOFF_MODE)]}]

# core clock
# The top drives scan_clk from the core clock net as well, so the core clock enters at both pins. Behind
# scan_clk it reaches only the test multiplexers, which hold the lane and transmit clocks in this mode.
# The flow's view with the test pins free defines it on core_clk alone. There the multiplexers pass it
# from scan_clk into the lane and transmit trees, which timed the transmit outputs and the chains into
# those trees at the core period and stopped the routed repair (runs/link-r2.rst).
set core_clock_pins {core_clk scan_clk}
if {$test_pins_free} {
  set core_clock_pins core_clk
}
create_clock -name core_clk -period 1176 [get_ports $core_clock_pins]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# lane clocks at 500 MHz +300 ppm
foreach lane {0 1 2 3} {
  create_clock -name rx_clk_$lane -period 1999.4 [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 60 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# transmit clock
create_clock -name tx_clk -period 2000 [get_ports tx_clk]
set_clock_uncertainty -setup 60 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
if {$test_pins_free} {
  create_clock -name scan_clk -period 10000 -add [get_ports {scan_clk core_clk}]
  set_clock_uncertainty -setup 35 [get_clocks scan_clk]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk]
  # scan_clk and the functional clocks take turns on the same trees behind the test multiplexers.
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk_* tx_clk}]
} else {
  # Hold the test multiplexers on the functional clocks and the clock gates on their enables.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # Hold scan_in low, as the die does outside test, because with scan_en low no register takes it.
  set_case_analysis 0 [get_ports scan_in*]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# lane and transmit crossings
# The lane and transmit clocks are asynchronous to the core clock, so every path between them passes through
# a synchronizer or is held stable behind one. Bound each such path to 1 ns of datapath, without clock
# latency, and drop its hold check, which has no meaning between unrelated edges.
foreach clock {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}

# Gray pointer buses
# Each pointer is the code register of a pob_gray_ptr instance (u_write_ptr, u_read_ptr).
proc gray_pointers {clock} {
  set found {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    if {[string match *_ptr*code* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no Gray pointer register is clocked by $clock"
  }
  return $found
}

# Bound every Gray pointer bus by its own registers as well, at the same 1 ns, so that the bound stays with
# the ten buses whatever happens to the clock-level bounds above. Their hold checks are dropped there.
foreach clock {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk} {
  set_max_delay 1000 -ignore_clock_latency -from [gray_pointers $clock] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [gray_pointers core_clk] -to [get_clocks $clock]
}

# core-domain ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 600 [get_ports {core_rst iss_* cfg_enable}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst iss_* cfg_enable}]
set_input_delay {*}$core_outside -max 700 [get_ports rdc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rdc_ready]
set_output_delay {*}$core_outside -max 850 [get_ports cpl_*]
set_output_delay {*}$core_outside -min 0 [get_ports cpl_*]
set core_outputs [get_ports {rdc_valid rdc_last rdc_tag* rdc_status* rdc_data* sts_*}]
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# lane ports, from the lane clock pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list rx_data_$lane* rx_ctrl_$lane rx_rst_$lane]]
  set_input_delay -clock rx_clk_$lane -max 800 $lane_inputs
  set_input_delay -clock rx_clk_$lane -min 100 $lane_inputs
}

# transmit ports
# tx_rst counts from the mean arrival of the transmit tree, and the outputs from the transmit clock pin.
set tx_outside [at_mean_arrival tx_clk]
set_input_delay {*}$tx_outside -max 800 [get_ports tx_rst]
set_input_delay {*}$tx_outside -min 100 [get_ports tx_rst]
set_output_delay -clock tx_clk -max 900 [get_ports {tx_valid tx_head tx_data*}]
set_output_delay -clock tx_clk -min 0 [get_ports {tx_valid tx_head tx_data*}]

# scan ports
if {$test_pins_free} {
  set scan_outside [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* scan_en test_mode}]
  set_output_delay {*}$scan_outside -max 5000 [get_ports scan_out*]
  set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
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
    set_output_delay -clock $clock -max 600 -add_delay [get_ports scan_out*]
    set_output_delay -clock $clock -min 0 -add_delay [get_ports scan_out*]
  }
  if {$stitched} {
    set_false_path -to [get_ports scan_out*]
  }
}
