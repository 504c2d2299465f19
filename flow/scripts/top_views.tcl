# Top-level views

source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
set mode $::env(POB_VIEW_MODE)
set views $::env(POB_VIEWS)
read_db $build/final.odb
set ::clock_tree_built 1

# Skip the SDC's driving cells, because write_timing_model would fold the driver into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
read_spef $build/final_$corner.spef

# write the timing model
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name pob_top_${corner}_$mode $views/pob_top_${corner}_$mode.lib
puts "views: wrote $views/pob_top_${corner}_$mode.lib"

# write the abstract
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/pob_top.lef
  puts "views: wrote $views/pob_top.lef"
}
