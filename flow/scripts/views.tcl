# Partition views

source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
set views $::env(POB_VIEWS)
read_db $build/placed.odb

# Skip the SDC's driving cells, because write_timing_model would fold the driver into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
set_parasitics
estimate_parasitics -placement

# write the timing model
# Propagate the clocks even before the tree is built. The top takes the view's clock tree path
# off every output arc, so arcs from ideal clocks come out short by the test multiplexer and
# clock gate delays (112 ps early at FF on tx_data).
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name pob_link_$corner $views/pob_link_$corner.lib
puts "views: wrote $views/pob_link_$corner.lib"

# write the abstract
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/pob_link.lef
  puts "views: wrote $views/pob_link.lef"
}
