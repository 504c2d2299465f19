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

# set the mode
# The top times both modes from one view a corner, which flow/scripts/merge_views.py assembles from two
# timing models. The functional one is written with the test pins held as the SDC holds them. The shift
# one holds test_mode at 1 and gives scan_clk a clock of its own pin, so that the scan ports get their
# arcs against the pin that clocks each chain end in shift. Only those arcs are taken from it. scan_en
# stays free, because OpenSTA passes no edge through a clock gate whose test enable is held at 1, which
# would leave the chains through gated rows without arcs.
set mode $::env(POB_VIEW_MODE)
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} elseif {$mode ne "func"} {
  stage_fail "unknown view mode $mode"
}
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
write_timing_model -scene $corner -library_name pob_link_$corner $views/pob_link_${corner}_$mode.lib
puts "views: wrote $views/pob_link_${corner}_$mode.lib"

# write the abstract
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/pob_link.lef
  puts "views: wrote $views/pob_link.lef"
}
