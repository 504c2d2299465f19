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

# align the register port's tree in shift
# reg_clk and core_clk are asynchronous, so their trees are built apart, and the port's tree reached its
# registers 400 ps before the core's gated branches. In shift both run on scan_clk, and the D paths from
# hold_addr to access_addr missed hold by 394 ps in sign-off (so-top-2), which times the D pins with
# scan_en held. The flow's timer drops those checks under case analysis, so they are not repaired here.
# Buffers on the register multiplexer's scan input bring the port's tree to the core tree's mean arrival
# under scan_clk, which moves neither tree in the functional mode.
source [file join [file dirname [info script]] netlist.tcl]
source /opt/signoff/sdc.tcl
proc tree_means {} {
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] scan_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    dict lappend times [clock_root [[$inst findITerm CLK] getNet]] [expr {1e12 * [dict get $corners ss]}]
  }
  set means [dict create]
  dict for {root values} $times {
    dict set means $root [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}
set scan_leg ""
foreach inst [$block getInsts] {
  if {[string match u_reg_clkmux/* [$inst getName]] && [$inst findITerm A1] eq "NULL" && [$inst findITerm B] ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [clock_root [$iterm getNet]] eq "scan_clk"} {
        set scan_leg $iterm
      }
    }
  }
}
if {$scan_leg ne ""} {
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
  set buffer_delay 25.0
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set means [tree_means]
    set lag [expr {[dict get $means core_clk] - [dict get $means reg_clk]}]
    puts [format "shift align: core tree %.1f ps, port tree %.1f ps under scan_clk" [dict get $means core_clk] [dict get $means reg_clk]]
    set count [expr {int(floor($lag / $buffer_delay))}]
    if {$count < 1} {
      break
    }
    lassign [[$scan_leg getInst] getLocation] x y
    buffer_ahead $scan_leg $delay_master scan_clk_port_delay_$round $x $y $count
    incr added $count
    detailed_placement
    estimate_parasitics -placement
    set before [dict get $means reg_clk]
    set buffer_delay [expr {max(5.0, ([dict get [tree_means] reg_clk] - $before) / $count)}]
  }
  puts "shift align: $added buffers on the port tree's scan input"
}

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
