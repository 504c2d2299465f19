# Port timing of a hand-off view

set check_name port_timing
source [file join [file dirname [info script]] .. sta common.tcl]

set side [env_or HANDOFF_SIDE view]
set level [env_or HANDOFF_LEVEL pob_link]
set corner [env_or HANDOFF_CORNER ss]
set mode [env_or HANDOFF_MODE func]
set view [env_or HANDOFF_VIEW ""]
set layout [env_or HANDOFF_LAYOUT ""]
set work [env_or HANDOFF_WORK ""]
set margin [env_or HANDOFF_MARGIN ""]

# read the view's arcs
# Each port is timed against the clock pins that its arcs name, so both sides get the same port delays.
proc view_arcs {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set arcs [dict create]
  set clock_pins {}
  set directions [dict create]
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related_pin ""
      continue
    }
    if {[regexp {^\s*(bus|cell)\s*\(} $line]} {
      set pin ""
      continue
    }
    if {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      dict set directions $pin $direction
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      set related_pin $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {[string match *clock_tree_path $type]} {
        lappend clock_pins $pin
      } elseif {$related_pin ne $pin} {
        dict set arcs $pin $related_pin 1
      }
    }
  }
  return [list $arcs [lsort -unique $clock_pins] $directions]
}

# set port delays
# Zero delays against the clock on each related pin, no uncertainty, the SDC's output load.
proc set_port_context {arcs clock_of load} {
  set_clock_uncertainty 0 [all_clocks]
  set_load $load [all_outputs]
  set count 0
  dict for {pin related} $arcs {
    set port [get_ports -quiet $pin]
    if {![llength $port]} {
      fail_row "port $pin" "the view has the port, the design does not"
      continue
    }
    foreach clock_pin [dict keys $related] {
      if {![dict exists $clock_of $clock_pin]} {
        continue
      }
      set clock [dict get $clock_of $clock_pin]
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
      incr count
    }
  }
  progress "$count port delays set on [dict size $arcs] ports"
}

# measure each port
proc measure_ports {arcs path} {
  set stream [open $path w]
  set measured 0
  foreach pin [lsort [dict keys $arcs]] {
    set port [get_ports -quiet $pin]
    if {![llength $port]} {
      continue
    }
    foreach quantity {slack_max slack_min} {
      set value [get_property $port $quantity]
      if {![is_number $value] || abs($value) > 1e9} {
        set value -
      }
      puts $stream "$pin\t$quantity\t$value"
      incr measured
    }
  }
  close $stream
  return $measured
}

run_check {
  header "$level, corner $corner, mode $mode, $side side"
  need_file $view "$level $corner $mode view"
  file mkdir $work
  lassign [view_arcs $view] arcs clock_pins directions
  progress "[dict size $arcs] ports with arcs, clock pins: $clock_pins"

  if {$side eq "layout"} {
    need_file $layout/final.odb "$level database"
    need_file $layout/final_$corner.spef "$level $corner SPEF"
    need_file $layout/final.v "$level netlist"
    set sdc [need_file [env_or HANDOFF_SDC ""] "$level SDC"]

    # load the routed level
    read_corner_libs $corner [used_vts $layout/final.v] [expr {$level eq "pob_top"}]
    if {$level eq "pob_top"} {
      read_liberty [need_file [env_or HANDOFF_BLOCK_VIEW ""] "pob_link $corner view"]
    }
    read_db $layout/final.odb
    header "layout: $layout/final.odb"

    # read the SDC as the view writer does
    # Driving cells, port delays and uncertainty are skipped, so that both sides share one port context.
    # The mode edits of the partition's shift view repeat those of flow/scripts/views.tcl and must follow them.
    set ::clock_tree_built 1
    set skipped {set_driving_cell set_input_delay set_output_delay set_clock_uncertainty}
    foreach command $skipped {
      rename $command sdc_$command
      proc $command {args} {}
    }

    # Keep the derates that name no object, which a parent applies to the view as well.
    set ::parent_derates {}
    rename set_timing_derate sdc_set_timing_derate
    proc set_timing_derate {args} {
      if {[llength [lsearch -all -regexp $args {^(-\w+|[0-9.]+)$}]] == [llength $args]} {
        lappend ::parent_derates [concat set_timing_derate $args]
      }
      sdc_set_timing_derate {*}$args
    }
    read_sdc $sdc
    foreach command [concat $skipped set_timing_derate] {
      rename $command {}
      rename sdc_$command $command
    }
    if {$level eq "pob_link" && $mode eq "shift"} {
      unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
      set_case_analysis 1 [get_ports test_mode]
      create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    }
    header "constraints: $sdc"
    read_spef $layout/final_$corner.spef
    header "parasitics: $layout/final_$corner.spef"
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # keep the load and clocks for the view side
    set load ""
    set stream [open $sdc]
    regexp {set_load\s+(\S+)\s+\[all_outputs\]} [read $stream] -> load
    close $stream
    if {![is_number $load]} {
      fail_row "output load" "no set_load on all outputs in $sdc"
      finish
    }
    set clock_of [dict create]
    set stream [open $work/context.tcl w]
    puts $stream "set load $load"
    puts $stream [list set derates $::parent_derates]
    foreach clock [all_clocks] {
      set sources [lmap source [get_property $clock sources] {get_full_name $source}]
      puts $stream "[list create_clock -name [get_name $clock] -period [get_property $clock period]] \[get_ports [list $sources]\]"
      foreach source $sources {
        dict set clock_of $source [get_name $clock]
      }
    }
    close $stream

    # measure with the SDC's derates, then without
    set_port_context $arcs $clock_of $load
    set measured [measure_ports $arcs $work/layout_derated.tsv]
    unset_timing_derate
    measure_ports $arcs $work/layout_nominal.tsv
    info_row "quantities measured" $measured "setup and hold slack at each port with an arc"
    judge_min "ports with arcs" [dict size $arcs] 1 ""
    finish
  }

  # load the view in a parent of its own
  set context [need_file $work/context.tcl "layout side's context"]
  need_file $work/layout_nominal.tsv "layout side's figures"
  if {![is_number $margin]} {
    fail_row margin "no HANDOFF_MARGIN given"
    finish
  }
  read_liberty $view
  set buses [dict create]
  dict for {port direction} $directions {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $port {}
    }
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $buses {
    set direction [dict get $directions [expr {[llength $bits] ? "$bus\[[lindex $bits 0]\]" : $bus}]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [expr {$direction eq "input" ? "input" : "output"}] $range$bus"
    lappend connections "    .$bus\($bus\)"
  }
  set netlist $work/parent.v
  set stream [open $netlist w]
  puts $stream "module parent ([join [dict keys $buses] ", "]);"
  puts $stream [join $declarations ";\n"]\;
  puts $stream "  $level u_view (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $netlist
  link_design parent
  header "view: $view in $netlist"

  # apply the layout side's clocks
  source $context
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
    }
  }
  set_propagated_clock [all_clocks]
  set_port_context $arcs $clock_of $load

  # measure without derates, then with the parent's
  measure_ports $arcs $work/view_nominal.tsv
  foreach derate $derates {
    eval $derate
  }
  header "parent derates: [join $derates "; "]"
  measure_ports $arcs $work/view_derated.tsv

  # compare both sides
  # The timing model is written without OCV derates and with one delay for each output arc, the late one.
  # A parent's derate scales the delay arcs as it scales the layout's paths, but leaves the check arcs
  # alone. So the early arrival at outputs, and the input checks with derates, are listed but not judged.
  set unjudged [dict create \
    "nominal output slack_min" "the view's early arrival is its late one" \
    "derated output slack_min" "the view's early arrival is its late one" \
    "derated input slack_max" "OCV that the check arcs leave out" \
    "derated input slack_min" "OCV that the check arcs leave out"]
  foreach figures {nominal derated} {
    set values [dict create]
    foreach side_name {layout view} {
      set stream [open [need_file $work/${side_name}_$figures.tsv "$side_name $figures figures"]]
      foreach line [split [string trim [read $stream]] "\n"] {
        lassign [split $line "\t"] pin quantity value
        dict set values $pin $quantity $side_name $value
      }
      close $stream
    }
    set worst [dict create]
    set compared 0
    set view_only {}
    set layout_only {}
    dict for {pin quantities} $values {
      set kind [expr {[dict get $directions $pin] eq "input" ? "input" : "output"}]
      dict for {quantity sides} $quantities {
        set layout_value [dict get $sides layout]
        set view_value [dict get $sides view]
        if {$layout_value eq "-" && $view_value ne "-"} {
          lappend view_only $pin
          continue
        } elseif {$view_value eq "-" && $layout_value ne "-"} {
          lappend layout_only $pin
          continue
        } elseif {$view_value eq "-"} {
          continue
        }
        incr compared
        set difference [expr {$view_value - $layout_value}]
        set key "$kind $quantity"
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
          dict set worst $key [list $difference $pin]
        }
      }
    }
    judge_min "$figures: quantities compared" $compared 1 ""
    judge_max "$figures: ports timed in the layout only" [llength $layout_only] 0 "" [lrange [lsort -unique $layout_only] 0 3]
    info_row "$figures: ports timed in the view only" [llength [lsort -unique $view_only]] \
      "the SDC cuts their paths: [lrange [lsort -unique $view_only] 0 3]"
    foreach {key label} {"input slack_max" "input setup" "input slack_min" "input hold"
        "output slack_max" "output late arrival" "output slack_min" "output early arrival"} {
      if {![dict exists $worst $key]} {
        continue
      }
      lassign [dict get $worst $key] difference pin
      set note [format "view minus layout %+.2f ps at %s" $difference $pin]
      if {[dict exists $unjudged "$figures $key"]} {
        info_row "$figures: $label" [format "%.1f ps" [expr {abs($difference)}]] "$note, [dict get $unjudged "$figures $key"]"
      } else {
        judge_max "$figures: $label" [expr {abs($difference)}] $margin ps $note
      }
    }
  }
}
