# Stage reports

# report tree figures
# Insertion counts from the clock pin (no source latency) to each register's clock pin, taken as
# sign-off takes it, midway between early and late arrival, for every clock and corner.
proc report_trees {file_name} {
  source /opt/signoff/sdc.tcl
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set report [open $file_name w]
  puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  foreach clock [lsort [dict keys $latencies]] {
    set times [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  close $report
  puts [exec cat $file_name]
}

# write timing reports
# Setup is reported at the slow corner and hold at both, with the SDC's derates and uncertainties.
proc report_timing_files {reports stage} {
  report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -scenes {ss ff} -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 1 > $reports/${stage}_hold_paths.rpt
  set summary $reports/${stage}_summary.rpt
  report_checks -path_delay max -scenes ss -format slack_only > $summary
  report_checks -path_delay min -scenes ss -format slack_only >> $summary
  report_checks -path_delay min -scenes ff -format slack_only >> $summary
  report_tns -digits 1 >> $summary
  report_wns -digits 1 >> $summary
  report_worst_slack -max -digits 1 >> $summary
  report_worst_slack -min -digits 1 >> $summary
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  puts [exec cat $summary]
}

# write stage figures
proc write_figures {reports stage {extra {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set figures [open $reports/${stage}_figures.txt w]
  puts $figures "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $figures "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $figures "worst_hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
  foreach corner {ss ff} {
    foreach {side name} {max setup min hold} {
      if {![catch {sta::worst_slack_scene [sta::find_scene $corner] $side} slack]} {
        puts $figures "${name}_${corner}_ps [format %.1f [expr {1e12 * $slack}]]"
      }
    }
  }
  puts $figures [format "cell_area_um2 %.1f" $cell_area]
  puts $figures [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
  puts $figures "cells $cells"
  foreach {key value} $extra {
    puts $figures "$key $value"
  }
  close $figures
  puts [exec cat $reports/${stage}_figures.txt]
}
