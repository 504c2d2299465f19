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
