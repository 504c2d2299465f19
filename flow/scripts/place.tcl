# Placement

source [file join [file dirname [info script]] setup.tcl]

read_db $build/stitched.odb
source [file join [file dirname [info script]] threshold_swap.tcl]
read_threshold_lefs
read_constraints
set_parasitics

free_test_muxes
apply_dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

check_constraints

# hold the port buffers
# The floorplan placed the top's lane and transmit port buffers in the strip under the partitions and
# marked their port nets do-not-touch. Repair must neither resize them, which would break the fixed
# rows, nor remove them.
set port_buffers 0
foreach inst [$block getInsts] {
  if {[string match port_*_buffer [$inst getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers held: $port_buffers"

# buffer ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer the remaining inputs
# buffer_ports leaves clock ports alone, and with the test pins free scan_clk is one, and it also left
# the scan inputs that the stitch wired to SI. Every input but a functional clock pin gets a buffer,
# except the lane and transmit ports, whose do-not-touch nets already end at their strip buffers.
set clock_pins [list]
foreach clock [all_clocks] {
  if {[get_name $clock] ne "scan_clk"} {
    foreach source [get_property $clock sources] {
      lappend clock_pins [get_full_name $source]
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_pins || [$net isDoNotTouch]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$primary_tag -net [get_nets [$net getName]] \
      -buffer_name input_[string map {[ _ ] _ \\ {}} [$bterm getName]]_buffer
    puts "input buffer: [$bterm getName]"
  }
}
report_stage "global placement"

# build the scan enable tree
# The later stages hold scan_en constant, so its distribution is built here, ahead of the only
# repair that sees it switch.
if {$design eq "pob_top"} {
  source [file join [file dirname [info script]] scan_enable_tree.tcl]
  estimate_parasitics -placement
  report_stage "scan enable tree"
}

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

# swap threshold on the worst setup paths
# The scan engine's retire loop is cell delay (about 1,090 of 1,130 ps in top-r8), and it lost about
# 45 ps between the tree and global route in top-r8 and top-r10, where the top repairs no setup, so
# paths are swapped to SLVT here until they keep 40 ps. The partition repairs setup at global route
# and keeps its own cells.
if {$design eq "pob_top"} {
  set swap_margin 40.0
  swap_threshold $swap_margin 28.0 1
  report_stage "threshold swap"
}
write_db $build/repaired.odb

# legalize
# Hold is repaired after the clock tree, where the skew is known.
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
puts $figures "instances [llength [$block getInsts]]"
close $figures
puts [exec cat $reports/figures.txt]

write_db $build/placed.odb
write_def $build/placed.def
puts "placement: wrote $build/placed.odb"
