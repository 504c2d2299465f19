# Partition views

source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
set views $::env(POB_VIEWS)
# The views come from the final database and its SPEF. CI's early check of the top takes them from the
# placed partition instead, with estimated wires and ideal clocks, since it stops before routing.
set source final
if {[info exists ::env(POB_VIEWS_SOURCE)]} {
  set source $::env(POB_VIEWS_SOURCE)
}
read_db $build/$source.odb
set ::clock_tree_built [expr {$source eq "final"}]

# Skip the SDC's driving cells, because write_timing_model would fold the driver into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints

# free the test pins
# One view serves both modes at the top, so the scan ports and the test multiplexers are timed as well:
# the test pins lose their case analysis and scan_clk becomes a clock of its own pin, which the
# functional clocks never meet. The functional arcs come out as with the pins held.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk_* tx_clk}]
# Drop the multiplexers' gating checks on test_mode, which is static in every mode. Kept, they become
# setup arcs of test_mode against the falling edge of scan_clk, which the top's flow cannot meet.
free_test_muxes
if {$source eq "final"} {
  read_spef $build/final_$corner.spef
} else {
  set_parasitics
  estimate_parasitics -placement
}

# write the timing model
# Every clock is propagated through the built tree, and the pins carry no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name pob_link_$corner $views/pob_link_$corner.lib
puts "views: wrote $views/pob_link_$corner.lib"

# write the abstract
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/pob_link.lef
  puts "views: wrote $views/pob_link.lef"
}
