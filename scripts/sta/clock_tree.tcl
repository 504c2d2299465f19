# Clock skew and insertion delay

set check_name clock_tree
source [file join [file dirname [info script]] common.tcl]

set corner [env_or STA_CORNER ss]
set mode [env_or STA_MODE func]
set scope [env_or STA_SCOPE link]
set sdc [env_or STA_SDC ""]
set extra_sdc [env_or STA_EXTRA_SDC ""]

# skew and insertion limits by tree, in ps
set limits {
  link {rx_clk_* {80 350} tx_clk {80 350} core_clk {}}
  flat {core_clk {100 595}}
}

# Measure one tree: the spread of late arrival over its registers and the latest arrival.
proc measure_tree {label port limit} {
  # Stop the flat core tree at the partitions' scan_clk pins. The top drives them from the core clock
  # net, but behind them lie only the lane and transmit trees, which the partition check judges.
  if {$::scope eq "flat"} {
    set stops [partition_port_loads scan_clk]
    if {![llength $stops]} {
      fail_row "$label stops" "no partition scan_clk pin drives a cell"
      return
    }
    lassign [split_tree_clock_pins [get_ports $port] $stops] pins left
    info_row "$label behind scan_clk" [llength $left] "registers reached from $port only through the partitions' scan_clk pins ([llength $stops] pins), left out"
  } else {
    set pins [tree_clock_pins [get_ports $port]]
  }

  set arrivals {}
  set unclocked 0
  set earliest_pin ""
  set latest_pin ""
  foreach pin $pins {
    set arrival [clock_latency $pin max]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    if {![llength $arrivals] || $arrival > $latest_arrival} {
      set latest_pin $pin
      set latest_arrival $arrival
    }
    if {![llength $arrivals] || $arrival < $earliest_arrival} {
      set earliest_pin $pin
      set earliest_arrival $arrival
    }
    lappend arrivals $arrival
  }
  progress "$label: [llength $pins] registers, $unclocked without a clock arrival"
  if {![llength $pins]} {
    fail_row "$label registers" "no register behind $port"
    return
  }
  if {$unclocked} {
    fail_row "$label registers" "$unclocked of [llength $pins] registers get no clock arrival"
  }
  if {![llength $arrivals]} {
    return
  }
  set latest $latest_arrival
  set skew [expr {$latest - $earliest_arrival}]
  progress [format "%s: earliest %.1f ps at %s, latest %.1f ps at %s" $label \
    $earliest_arrival [get_full_name $earliest_pin] $latest [get_full_name $latest_pin]]
  if {[llength $limit]} {
    lassign $limit skew_limit insertion_limit
    judge_max "$label skew" $skew $skew_limit ps "[llength $arrivals] registers"
    if {$::mode eq "func"} {
      judge_max "$label insertion" $latest $insertion_limit ps "from the $port pin"
    } else {
      info_row "$label insertion" [format "%.1f ps" $latest] "from the scan_clk pin, not judged"
    }
  } else {
    info_row "$label skew" [format "%.1f ps" $skew] "[llength $arrivals] registers, judged flat"
    info_row "$label insertion" [format "%.1f ps" $latest] "from the clock pin of the mode, judged flat"
  }
}

# Judge the slew at every pin of every clock tree against the SDC's clock-path limit.
proc check_clock_slew {limit} {
  set over 0
  set worst ""
  set worst_pin ""
  set count 0
  foreach pin [get_fanout -from [get_ports *clk*] -flat -trace_arcs all] {
    set slew [max_defined [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew eq ""} {
      continue
    }
    incr count
    if {$slew > $limit} {
      incr over
    }
    if {$worst eq "" || $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  progress "clock slew: $count pins, $over over $limit ps"
  if {!$count} {
    fail_row "clock slew" "no clock pin has a slew"
    return
  }
  judge_max "clock slew" $worst $limit ps "worst of $count pins at $worst_pin, $over over"
}

run_check {
  header "scope: $scope, corner: $corner, mode: $mode ($sdc)"
  need_file $sdc "SDC"
  set sdc_files [list $sdc]
  if {$extra_sdc ne ""} {
    lappend sdc_files [need_file $extra_sdc "extra SDC"]
  }

  # load the layout
  if {$scope eq "link"} {
    set db [env_or STA_DB ""]
    need_file $db "partition database"
    read_corner_libs $corner [used_vts $db]
    load_layout $db [env_or STA_SPEF ""] $corner
  } else {
    source [file join [file dirname [info script]] flat_load.tcl]
    load_flat $corner
  }

  set tree_cells [clock_tree_cells [get_ports *clk*]]
  if {!$tree_cells} {
    fail_row "clock tree" "the layout has no clock tree yet (no buffer or inverter behind a clock port)"
    finish
  }
  header "clock tree: $tree_cells buffers and inverters"
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  foreach file $sdc_files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]

  # An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would leave every gated register
  # without a clock arrival in shift. Free scan_en there, since test_mode alone selects the clocks.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  header "skew: spread of the late clock latency over the tree's registers"
  if {$mode eq "shift"} {
    header "insertion: not judged in shift, where scan_clk enters at its own pin rather than at the functional clock's"
  }

  dict for {pattern limit} [dict get $limits $scope] {
    foreach port [lsort [lmap object [get_ports -quiet $pattern] {get_full_name $object}]] {
      measure_tree "$port tree" $port $limit
    }
  }

  set slew_limit [clock_slew_limit $sdc_files]
  if {$slew_limit eq ""} {
    header "clock slew: no SDC sets set_max_transition -clock_path, so no pin is judged"
  } else {
    check_clock_slew $slew_limit
  }
}
