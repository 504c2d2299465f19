# Hold repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build/routed.odb
set ::clock_tree_built 1
set ::env(POB_TEST_PINS) held
read_constraints
set_propagated_clock [all_clocks]
apply_dont_use
set_parasitics
set block [ord::get_db_block]
set reports $build/reports

# read extracted parasitics
read_spef $build/routed.spef
report_stage "routed, extracted"

# Snapshot each net's pins and each cell's place, to find the wires that the repair makes stale.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [list]
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]

# repair hold
global_route -start_incremental
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
detailed_placement

# drop stale wires
set after [net_pins]
set stale 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr stale
  }
}
puts "route hold: $stale nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_route_hold.rpt

# route again
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "route hold: $violations violations"
set figures [open $reports/route_figures.txt w]
puts $figures "drc $violations"
close $figures

write_db $build/eco.odb
puts "route hold: wrote $build/eco.odb"
