# Global route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build/hold.odb
set ::clock_tree_built 1
set ::env(POB_TEST_PINS) held
read_constraints
set_propagated_clock [all_clocks]
free_test_muxes
apply_dont_use
set_parasitics
set block [ord::get_db_block]
set reports $build/reports

# route globally
# The layers stored at the floorplan hold: signals M2 up, clocks M4 up, to M6 in the partition and M7
# at the top. The platform's adjustment of 0.25 keeps a quarter of every layer for detailed routing.
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment M2-$top_layer 0.25
# The top's long nets went to M2 to M4 and lost up to 110 ps in the wire (top-r6). Resistance-aware
# layer assignment, with the worst tenth of the nets routed first, took its setup at global route
# from -243.1 to -59.7 ps. The partition keeps the stock assignment that its sign-off run was built with.
set route_args [list]
if {$design eq "pob_top"} {
  set route_args [list -resistance_aware -critical_nets_percentage 10]
}
utl::teeStringBegin
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose {*}$route_args
set messages [utl::teeStringEnd]
set overflow 0
foreach line [split $messages "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line match total]} {
    set overflow $total
  }
}
puts "global route: overflow $overflow"
estimate_parasitics -global_routing
report_stage "global route"

# repair at global route
# Wires are now known, so setup and hold are repaired once more on their estimate, and only the nets
# that repair or legalization touched are routed again. Setup keeps 10 ps, because sign-off's extraction
# read 4 to 7 ps less than the flow's on the routed partition (so-link-3, so-link-4), and routing the
# nets that the routed repair touches moves the iss input paths by as much. Hold takes no margin: the
# 3 ps of the tree stage stays, and a margin leaves thousands of endpoints to a slow repair on routed
# estimates. The top skips this repair (POB_GRT_REPAIR=0): in top-r2 it ran 25 minutes without a pass,
# and the repair on the routed layout takes its place.
global_route -start_incremental
if {![info exists ::env(POB_GRT_REPAIR)] || $::env(POB_GRT_REPAIR)} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 4
  repair_timing -hold -hold_margin 0 -max_buffer_percent 5
} elseif {$design eq "pob_top" && [info exists ::env(POB_GRT_SLEW)] && $::env(POB_GRT_SLEW)} {
  # POB_GRT_SLEW=1 repairs the top's slew and load here, on the global route's estimate, which follows
  # the same guides as the router (274 pins on top-r11). It is off by default, because the repair's
  # maze route of a net it had just made stopped on GRT-0183 (heap underflow) in top-p7 and again in
  # the first try of top-r12, and the router kept no routes after it: the antenna check stopped on
  # ANT-0008, and a whole new global route in the same session stopped on GRT-0171. The routed repair
  # sizes the drivers of slow nets on the extraction instead (route_hold.tcl).
  repair_design -slew_margin 10 -cap_margin 10
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage "repair at global route"

# balance the clock gates' branches again
# The routed estimate moves the top's branches, so the early ones get their last delay here, in an
# incremental round of their own: after repair_design in the same round, the estimate stopped on EST-0104.
if {$design eq "pob_top"} {
  global_route -start_incremental
  set ::balance_margin 15.0
  set ::balance_parasitics global_routing
  source [file join [file dirname [info script]] balance_gates.tcl]
  global_route -end_incremental -congestion_report_file $reports/congestion_balance.rpt
  estimate_parasitics -global_routing
  report_trees $reports/global_route_balanced_trees.rpt
  report_stage "balance at global route"
}

# check antennas
# The ASAP7 technology LEF states no antenna rule, so this check finds nothing to repair; it is run
# so that a changed LEF would show here.
check_antennas -report_file $reports/global_route_antennas.rpt

report_trees $reports/global_route_trees.rpt
report_timing_files $reports global_route
write_figures $reports global_route [list overflow $overflow]

write_db $build/grouted.odb
puts "global route: wrote $build/grouted.odb"
