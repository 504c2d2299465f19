# Placement

source [file join [file dirname [info script]] setup.tcl]

read_db $build/pdn.odb
read_constraints
set_parasitics

# drop multiplexer gating checks
# With the test pins free the timer infers clock gating checks where test_mode meets the clocks in the
# test multiplexers. test_mode is static in every mode and sign-off holds it, so the flow drops those checks.
# This OpenSTA has no set_disable_clock_gating_check command, only its underlying call.
foreach cell [get_cells -quiet -hierarchical *clkmux/*] {
  sta::disable_clock_gating_check_inst $cell
}
apply_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc report_stage {stage} {
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  puts "$stage: setup WNS $wns ps, TNS $tns ps"
}

check_constraints

# protect partition port nets
# Leave the lane and transmit nets of the top unbuffered, because each joins a top pin straight
# under its partition pin and a buffer would have to sit in a channel.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match link* [$bterm getName]]} {
    continue
  }
  set partition_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set partition_only 0
    }
  }
  if {$partition_only} {
    $net setDoNotTouch 1
  }
}

# place globally
set density [expr {$design eq "pob_link" ? 0.68 : 0.62}]
utl::teeStringBegin
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
set overflow ""
foreach line [split [utl::teeStringEnd] "\n"] {
  regexp {^\s*\d+ \|\s+([0-9.]+) \|} $line match overflow
}
puts "global placement: final overflow $overflow"
write_db $build/global.odb
puts "placement: wrote $build/global.odb"

# buffer ports
estimate_parasitics -placement
buffer_ports -inputs -outputs
report_stage "global placement"

# repair slew and load
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
report_stage "repair_design"

# repair setup
# Both corners are loaded, and the slow one binds every setup path.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 8
detailed_placement
estimate_parasitics -placement
report_stage "setup repair"
write_db $build/repaired.odb

# repair hold
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# check placement
if {[catch {check_placement -verbose} result]} {
  stage_fail "placement is illegal: $result"
}
report_stage "placed"

# write reports
# Setup is reported at the slow corner and hold at both, with the SDC's derates and uncertainties.
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay max -scenes ss -format slack_only > $reports/summary.rpt
report_checks -path_delay min -scenes ss -format slack_only >> $reports/summary.rpt
report_checks -path_delay min -scenes ff -format slack_only >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_wns -digits 1 >> $reports/summary.rpt
report_worst_slack -max -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.rpt
report_cell_usage -verbose -file $reports/cell_usage.rpt
puts [exec cat $reports/summary.rpt]

# write figures
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set figures [open $reports/figures.txt w]
puts $figures "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $figures "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $figures "worst_hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $figures "overflow $overflow"
puts $figures "instances [llength [$block getInsts]]"
close $figures
puts [exec cat $reports/figures.txt]

write_db $build/placed.odb
write_def $build/placed.def
puts "placement: wrote $build/placed.odb"
