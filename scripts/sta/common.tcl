# Shared setup of the timing and layout checks

if {[info commands suppress_msg] ne ""} {
  suppress_msg 1212
}

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM
set corner_tags {ss SS tt TT ff FF}
set sram_views {fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64}

set check_rows {}
set check_header {}
set value_format "%.1f"
if {![info exists check_name]} {
  set check_name check
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {text} {
  puts "$::check_name: $text"
  flush stdout
}

proc header {text} {
  lappend ::check_header $text
  progress $text
}

# record result rows
proc row {item value limit status note} {
  lappend ::check_rows [list $item $value $limit $status $note]
}

proc is_number {value} {
  return [expr {[string is double -strict $value] && $value == $value}]
}

proc show {value unit} {
  if {$unit eq ""} {
    return $value
  }
  return [format "$::value_format %s" $value $unit]
}

proc judge_max {item value limit unit {note ""}} {
  if {![is_number $value]} {
    row $item "-" [string trim "<= $limit $unit"] FAIL "not measured: $note"
    return
  }
  row $item [show $value $unit] [string trim "<= $limit $unit"] [expr {$value <= $limit ? "PASS" : "FAIL"}] $note
}

proc judge_min {item value limit unit {note ""}} {
  if {![is_number $value]} {
    row $item "-" [string trim ">= $limit $unit"] FAIL "not measured: $note"
    return
  }
  row $item [show $value $unit] [string trim ">= $limit $unit"] [expr {$value >= $limit ? "PASS" : "FAIL"}] $note
}

proc info_row {item value note} {
  row $item $value "" INFO $note
}

proc fail_row {item note} {
  row $item "-" "" FAIL $note
}

# A missing input ends the session with a failed row, so make never sees a pass.
proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    fail_row $what "missing input: [expr {$path eq "" ? "(none given)" : $path}]"
    finish
  }
  return $path
}

proc print_table {rows} {
  set widths {4 5 5 6}
  foreach entry [concat [list {item value limit status}] $rows] {
    set new {}
    foreach width $widths text [lrange $entry 0 3] {
      lappend new [expr {max($width, [string length $text])}]
    }
    set widths $new
  }
  lassign $widths item_width value_width limit_width status_width
  set format "%-${item_width}s  %${value_width}s  %-${limit_width}s  %-${status_width}s  %s"
  set lines [list [format $format item value limit status note]]
  foreach entry $rows {
    lappend lines [format $format {*}$entry]
  }
  return [join $lines "\n"]
}

# print the table and the verdict
# STA_RESULTS, when set, gets the header and rows for the collector.
proc finish {} {
  set failed 0
  set judged 0
  foreach entry $::check_rows {
    set status [lindex $entry 3]
    if {$status eq "FAIL"} {
      incr failed
    }
    if {$status in {PASS FAIL}} {
      incr judged
    }
  }
  if {!$judged} {
    row result "-" "" FAIL "nothing was measured"
    incr failed
  }
  puts ""
  puts [print_table $::check_rows]
  if {[info exists ::env(STA_RESULTS)]} {
    file mkdir [file dirname $::env(STA_RESULTS)]
    set stream [open $::env(STA_RESULTS) w]
    foreach line $::check_header {
      puts $stream "header\t$line"
    }
    foreach entry $::check_rows {
      puts $stream "row\t[join $entry \t]"
    }
    close $stream
  }
  puts ""
  if {$failed} {
    puts "$::check_name: FAIL ($failed failed)"
    exit 1
  }
  puts "$::check_name: PASS"
  exit 0
}

# threshold flavours in a database or netlists
proc used_vts {files} {
  set suffixes {}
  foreach file $files {
    if {[file extension $file] eq ".odb"} {
      set probe [odb::dbDatabase_create]
      odb::read_db $probe $file
      foreach inst [[[$probe getChip] getBlock] getInsts] {
        dict set suffixes [[$inst getMaster] getName] 1
      }
      odb::dbDatabase_destroy $probe
    } else {
      set stream [open $file]
      foreach name [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} [read $stream]] {
        dict set suffixes $name 1
      }
      close $stream
    }
  }
  set vts {}
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    foreach name [dict keys $suffixes] {
      if {[string match *_ASAP7_75t$suffix $name]} {
        lappend vts $vt
        break
      }
    }
  }
  return $vts
}

# read standard cells and SRAMs for one corner
proc read_corner_libs {corner vts {srams 0}} {
  set tag [dict get $::corner_tags $corner]
  progress "reading $vts libraries at $tag"
  foreach vt $vts {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $::lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*] 0]
    }
  }
  if {$srams} {
    foreach view $::sram_views {
      read_liberty $::lib_dir/$view.lib
    }
  }
}

# buffers and inverters on the clock network
proc clock_tree_cells {ports} {
  set count 0
  foreach cell [get_fanout -from $ports -flat -only_cells -trace_arcs all] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr count
    }
  }
  return $count
}

# register clock pins behind one clock port, found through every arc
# The tree's dummy loads and unused outputs are endpoints too, so only register clock pins are kept.
proc tree_clock_pins {port} {
  if {![info exists ::register_clock_pins]} {
    set ::register_clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set ::register_clock_pins [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs all] {
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc name_set {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}

# leaf pins driven by a port of each partition instance, inside the partition
proc partition_port_loads {port} {
  set loads {}
  foreach instance [get_cells -quiet -filter "ref_name == pob_link" *] {
    set net [get_nets -quiet [get_full_name $instance]/$port]
    if {![llength $net]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
  }
  return $loads
}

# Split a tree's register clock pins at the stop pins into those that the port reaches some other way
# and those that it reaches only through a stop pin. A cell behind a stop pin with another input on the
# tree (a test multiplexer whose functional leg is on the port) still passes the tree on, so its fanout
# is kept.
proc split_tree_clock_pins {port stops} {
  set pins [tree_clock_pins $port]
  if {![llength $stops]} {
    return [list $pins {}]
  }
  set reached [name_set [get_fanout -from $port -flat -trace_arcs all]]
  set behind [name_set [get_fanout -from $stops -flat -trace_arcs all]]

  # find the cells where the tree enters the stops' fanout around them
  set entries {}
  foreach cell [get_fanout -from $stops -flat -only_cells -trace_arcs all] {
    set outputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[dict exists $behind [get_full_name $pin]]} {
        lappend outputs $pin
      }
    }
    if {![llength $outputs]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $reached $name] && ![dict exists $behind $name]} {
        lappend entries {*}$outputs
        break
      }
    }
  }
  set around [dict create]
  if {[llength $entries]} {
    set around [name_set [get_fanout -from $entries -endpoints_only -flat -trace_arcs all]]
  }
  progress "[get_full_name $port]: [llength $stops] stop pins, [llength $entries] cell outputs behind them also reached around them"

  set kept {}
  set left {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $behind $name] && ![dict exists $around $name]} {
      lappend left $pin
    } else {
      lappend kept $pin
    }
  }
  return [list $kept $left]
}

# Latency of the rising clock edge at a pin, from clock paths alone, in ps. A pin behind a clock gate
# also carries data arrivals from the gate's enable, which pin properties would mix in.
proc clock_latency {pin side} {
  if {![info exists ::timing_updated]} {
    sta::worst_slack_cmd max
    set ::timing_updated 1
  }
  set latency ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    set latency [expr {$side eq "max" ? [max_defined $latency $time] : [min_defined $latency $time]}]
  }
  $paths finish
  return $latency
}

proc late_arrival {pin} {
  return [max_defined [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}

proc early_arrival {pin} {
  return [min_defined [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

proc max_defined {args} {
  set values [lsearch -all -inline -not -exact [lmap value $args {expr {[is_number $value] && abs($value) < 1e9 ? $value : ""}}] ""]
  return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

proc min_defined {args} {
  set values [lsearch -all -inline -not -exact [lmap value $args {expr {[is_number $value] && abs($value) < 1e9 ? $value : ""}}] ""]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

# clock-path slew limits in the SDCs
# Returns the lowest value of every set_max_transition -clock_path, in ps, or "" when none sets one.
proc clock_slew_limit {sdc_files} {
  set limit ""
  foreach file $sdc_files {
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
      set line [string trim $line]
      if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} {
        continue
      }
      foreach word [lrange [split $line] 1 end] {
        if {[is_number $word]} {
          set limit [min_defined $limit $word]
          break
        }
      }
    }
  }
  return $limit
}

# layout and parasitics (openroad)
proc db_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# A routed database without a SPEF is extracted here with the kit's rules, so that it is never timed
# from placement estimates.
proc load_layout {db spef corner} {
  read_db $db
  header "layout: $db"

  # find the final layout's SPEF: the flow's, else sign-off's
  if {$spef eq "" && [file tail $db] eq "final.odb"} {
    set link_dir [env_or STA_LINK_DIR build/signoff/pob_link]
    foreach candidate [list [file dirname $db]/final_$corner.spef $link_dir/parasitics/[dict get $::corner_tags $corner].spef] {
      if {[file isfile $candidate]} {
        set spef $candidate
        break
      }
    }
  }
  if {$spef ne "" && [file isfile $spef]} {
    if {[file mtime $spef] < [file mtime $db]} {
      fail_row parasitics "$spef is older than $db"
      finish
    }
    read_spef $spef
    header "parasitics: $spef"
  } elseif {[db_is_routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    header "parasitics: extracted in this session from the routed wires ($::platform/rcx_patterns.rules)"
  } else {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    header "parasitics: estimated from placement, since the database is not routed"
  }
}

# Return what the commands report, evaluated in the caller's scope.
proc capture {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Run the check body and turn a Tcl error into a failed row.
proc run_check {body} {
  if {[catch {uplevel #0 $body} message]} {
    fail_row error [lindex [split $message "\n"] 0]
  }
  finish
}
