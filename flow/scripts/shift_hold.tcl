# Shift-mode hold repair

# Read the level's shift-mode SDC, in which test_mode and scan_en are held at 1 and every tree runs on
# scan_clk, so that the chains get their hold buffers against the trees as built.
set ::env(POB_SDC) [string map {.func.sdc .shift.sdc} $::env(POB_SDC)]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_dont_use
set_parasitics
set block [ord::get_db_block]
set reports $build/reports
estimate_parasitics -placement
report_stage "shift mode before repair"

# repair hold at both corners
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
detailed_placement
estimate_parasitics -placement
report_stage "shift mode after repair"
if {[catch {check_placement -verbose} result]} {
  stage_fail "placement is illegal: $result"
}

report_trees $reports/shift_trees.rpt
report_timing_files $reports shift

write_db $build/hold.odb
puts "shift hold: wrote $build/hold.odb"
