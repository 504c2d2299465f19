# Detailed route

source [file join [file dirname [info script]] setup.tcl]

read_db $build/grouted.odb
set block [ord::get_db_block]
set reports $build/reports

# route
# The layers come from the floorplan's set_routing_layers, stored in the database.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1

# count violations
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "detailed route: $violations violations"
set figures [open $reports/route_figures.txt w]
puts $figures "drc $violations"
close $figures

write_db $build/routed.odb
puts "detailed route: wrote $build/routed.odb"
