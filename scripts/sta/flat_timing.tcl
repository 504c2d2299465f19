# Flat timing of the top and its partitions

set check_name flat_timing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] flat_load.tcl]

set corner [env_or STA_CORNER ss]
set mode [env_or STA_MODE func]
set sdc [env_or STA_SDC ""]

run_check {
  header "corner: $corner, mode: $mode ($sdc)"
  need_file $sdc "SDC"
  load_flat $corner

  # clocks
  set tree_cells [clock_tree_cells [get_ports *clk*]]
  set ::clock_tree_built [expr {$tree_cells > 0}]
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  if {$mode eq "func"} {
    read_sdc [file join [file dirname [info script]] flat_crossings.sdc]
    header "exceptions: partition crossings from flat_crossings.sdc"
  }
  # An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would leave every gated register
  # untimed in shift. Free scan_en there, so that the capture paths are timed on scan_clk as well.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    header "scan_en: left free in shift, so that registers behind clock gates are clocked"
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    header "clocks: propagated ($tree_cells buffers and inverters on the trees)"
  } else {
    header "clocks: ideal, since the netlists have no clock tree"
  }

  # slack
  progress "timing the flat design"
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  judge_min "setup WNS" $setup_wns 0 ps
  judge_min "setup TNS" $setup_tns 0 ps
  judge_min "hold WNS" $hold_wns 0 ps
  judge_min "hold TNS" $hold_tns 0 ps

  # unconstrained endpoints
  # The SE pins, which shift leaves free for the clock gates' sake, are not counted there.
  set report [capture { check_setup -verbose -unconstrained_endpoints }]
  set endpoints {}
  foreach line [split $report "\n"] {
    set pin [string trim $line]
    if {![string match " *" $line] || $pin eq ""} {
      continue
    }
    if {$mode eq "shift" && [string match */SE $pin]} {
      continue
    }
    lappend endpoints $pin
  }
  judge_max "unconstrained endpoints" [llength $endpoints] 0 "" [lrange $endpoints 0 2]
}
