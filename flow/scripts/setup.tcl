# Common stage setup

set design $::env(POB_DESIGN)
set build $::env(POB_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list $::env(POB_VT)
set vt_tags [dict create LVT L RVT R SLVT SL]
set primary_tag [dict get $vt_tags [lindex $vt_list 0]]

proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# read corners
set corners {ss ff}
if {[info exists ::env(POB_CORNERS)]} {
  set corners $::env(POB_CORNERS)
}
set corner_tags [dict create ss SS ff FF tt TT]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $vt_list {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]
    }
  }
}

# read SRAM views
# The fakeram views are typical only, so the same file serves both corners.
set macro_views [list]
if {[info exists ::env(POB_MACRO_VIEWS)]} {
  set macro_views $::env(POB_MACRO_VIEWS)
}
foreach view $macro_views {
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/$view.lib
  }
}

# read partition views
set block_views [list]
if {[info exists ::env(POB_BLOCK_VIEWS)]} {
  set block_views $::env(POB_BLOCK_VIEWS)
}
foreach view $block_views {
  foreach corner $corners {
    read_liberty -corner $corner ${view}_${corner}.lib
  }
}

# read constraints
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(POB_SDC)
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
      stage_fail "constraint matches nothing: $line"
    }
  }
}

# check constraints
# Registers behind the test multiplexers see scan_clk as well while the test pins are free, so the
# multiple-clock check is left to sign-off, which holds them. Unstitched scan outputs carry no arc
# yet, so they are left out, as sign-off's early check does.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  set failures 0
  set waived 0
  foreach line [split $messages "\n"] {
    if {[regexp {^\s+scan_out\[\d+\]$} $line]} {
      incr waived
    } elseif {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      incr failures
    }
  }
  if {$failures > 0} {
    stage_fail "check_setup is not clean"
  }
  puts "check_setup: clean, $waived unstitched scan outputs left out"
}

# set parasitics
# Clock wires are estimated on M5 because the platform default (51 ohm/um) is far above M5's 19.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# drop multiplexer gating checks
# With the test pins free the timer infers clock gating checks where test_mode meets the clocks in the
# test multiplexers. test_mode is static in every mode and sign-off holds it, so the flow drops those checks.
# This OpenSTA has no set_disable_clock_gating_check command, only its underlying call.
proc free_test_muxes {} {
  foreach cell [get_cells -quiet -hierarchical *clkmux/*] {
    sta::disable_clock_gating_check_inst $cell
  }
}

proc report_stage {stage} {
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  puts "$stage: setup WNS $wns ps, TNS $tns ps, worst hold $hold ps"
}

# exclude cells
# Every threshold but the first is kept from the resizer, so that faster cells go in only where the
# threshold swap puts them (threshold_swap.tcl).
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN* DFFASRHQN* ICG*}
proc apply_dont_use {} {
  global vt_list vt_tags dont_use_patterns
  set_dont_use $dont_use_patterns
  foreach vt [lrange $vt_list 1 end] {
    set_dont_use *_ASAP7_75t_[dict get $vt_tags $vt]
  }
}

# name scan twins
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(\w+)$} $master_name match edge drive tag]} {
    return SDF${edge}${drive}_ASAP7_75t_${tag}
  }
  return ""
}
