# Partition port distances

set script_name port_distances

proc progress {text} {
  puts "$::script_name: $text"
  flush stdout
}

proc stop {text} {
  puts "$::script_name: FAIL $text"
  exit 1
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

# centre of an instance pin, or of its cell where the pin has no shape
proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return {}
  }
  set average [$iterm getAvgXY]
  if {[lindex $average 0]} {
    return [lrange $average 1 2]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_point {bterm} {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_signal {inst direction} {
  foreach iterm [$inst getITerms] {
    if {![is_supply $iterm] && [[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

# cells at the far end of a net, through buffers and inverters
# Each end is {kind object buffers}, kind being cell or port. An input pin is followed back to its
# driver, an output pin forward to every load.
proc far_ends {pin} {
  set ends {}
  set queue [list [list [$pin getNet] 0]]
  set seen {}
  set backward [expr {[[$pin getMTerm] getIoType] eq "INPUT"}]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net buffers
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq [expr {$backward ? "INPUT" : "OUTPUT"}] || [$bterm getIoType] eq "INOUT"} {
        lappend ends [list port $bterm $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $pin || [is_supply $iterm]} {
        continue
      }
      set type [[$iterm getMTerm] getIoType]
      if {$backward ? $type ni {OUTPUT INOUT} : $type ni {INPUT INOUT}} {
        continue
      }
      set inst [$iterm getInst]
      set next [first_signal $inst [expr {$backward ? "INPUT" : "OUTPUT"}]]
      if {[is_buffer $inst] && $next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend queue [list [$next getNet] [expr {$buffers + 1}]]
      } else {
        lappend ends [list cell $iterm $buffers]
      }
    }
  }
  return $ends
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# name the top logic at a far end
# Synthesis flattened the top, so most gates carry no hierarchy and are named by cell family. The
# link and slice indices are folded so that the four partitions count together.
proc logic_of {name master} {
  if {$master eq "port"} {
    return "top port"
  }
  set name [string map {\\ {}} $name]
  set last [string last . $name]
  if {$last < 0} {
    set last [string last / $name]
  }
  if {$last >= 0} {
    set name [string range $name 0 [expr {$last - 1}]]
  } elseif {[string first $ $name] >= 0} {
    set name [regsub {\$.*$} $name {}]
  } else {
    return "[regsub {x[0-9p]+_ASAP7.*$} $master {}] cells"
  }
  return [regsub -all {\[[0-3]\]} [regsub -all {(u_[a-z]+)[0-3]\M} $name {\1N}] {[N]}]
}

# port groups of the port budget table, first match wins
set groups {
  "iss_*, cfg_enable" {iss_* cfg_enable}
  "rdc_ready" {rdc_ready}
  "core_rst" {core_rst}
  "cpl_*" {cpl_*}
  "rdc_*, sts_*" {rdc_* sts_*}
  "rx_data_*, rx_ctrl_*, rx_rst_*" {rx_data_* rx_ctrl_* rx_rst_*}
  "tx_rst" {tx_rst}
  "tx_valid, tx_head, tx_data" {tx_valid tx_head tx_data}
  "scan_out*" {scan_out}
  "scan_in*, test_mode, scan_en" {scan_in test_mode scan_en}
  "clocks, no budget" {core_clk rx_clk_* tx_clk scan_clk}
}

proc group_of {bus} {
  foreach {label patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $bus]} {
        return $label
      }
    }
  }
  return "other"
}

# drop an old report so that a failed run leaves none
set report_path ""
if {[info exists ::env(PORT_REPORT)]} {
  set report_path $::env(PORT_REPORT)
  file delete $report_path
}

# read the database
if {![info exists ::env(PORT_DB)] || ![file isfile $::env(PORT_DB)]} {
  stop "no database: set PORT_DB to a top database ([expr {[info exists ::env(PORT_DB)] ? $::env(PORT_DB) : "unset"}])"
}
set database_path $::env(PORT_DB)
progress "reading $database_path"
read_db $database_path
set block [ord::get_db_block]
set dbu [$block getDefUnits]
progress "design [$block getName]"

# find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pob_link"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
if {![llength $partitions]} {
  stop "no instance of pob_link in [$block getName]"
}
set partitions [lmap entry [lsort -index 0 $partitions] {lindex $entry 1}]
progress "found [llength $partitions] partitions: [join [lmap inst $partitions {$inst getName}] {, }]"

# trace every partition pin
set lines {}
set unplaced {}
set unconnected 0
foreach inst $partitions {
  set traced 0
  foreach pin [$inst getITerms] {
    if {[is_supply $pin]} {
      continue
    }
    set port [[$pin getMTerm] getName]
    set direction [expr {[[$pin getMTerm] getIoType] eq "INPUT" ? "in" : "out"}]
    set start [iterm_point $pin]
    if {![llength $start]} {
      lappend unplaced "[$inst getName]/$port"
      continue
    }
    if {[$pin getNet] eq "NULL"} {
      incr unconnected
      lappend lines [list $port $direction [$inst getName] - unconnected 0 - 0]
      continue
    }
    set ends [far_ends $pin]
    if {![llength $ends]} {
      lappend lines [list $port $direction [$inst getName] - [expr {$direction eq "in" ? "undriven" : "no load"}] 0 - 0]
      continue
    }

    # keep the farthest end
    set far {}
    set far_distance -1
    foreach end $ends {
      lassign $end kind object buffers
      if {$kind eq "port"} {
        set point [bterm_point $object]
        set name [$object getName]
        set master port
      } else {
        set point [iterm_point $object]
        set name [[$object getInst] getName]
        set master [[[$object getInst] getMaster] getName]
      }
      if {![llength $point]} {
        lappend unplaced "$name (from [$inst getName]/$port)"
        continue
      }
      set distance [microns [expr {abs([lindex $point 0] - [lindex $start 0]) + abs([lindex $point 1] - [lindex $start 1])}]]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $name $master $buffers]
      }
    }
    if {[llength $far]} {
      lassign $far name master buffers
      lappend lines [list $port $direction [$inst getName] $name $master $buffers [format %.1f $far_distance] [llength $ends]]
    }
    incr traced
  }
  progress "[$inst getName]: $traced pins traced"
}
if {[llength $unplaced]} {
  stop "[llength $unplaced] pins cannot be placed: [join [lrange $unplaced 0 4] {, }]"
}

# write the report
set report stdout
if {$report_path ne ""} {
  file mkdir [file dirname $report_path]
  set report [open $report_path.new w]
}
puts $report "Port distances of pob_link in [$block getName], from $database_path"
puts $report "Distance is Manhattan from the partition pin to the farthest first cell or top port, in um."
puts $report "Pins tied off at the top count in the summaries but not in their distances."
puts $report ""
set format "%-18s %-3s %-7s %-60s %-24s %7s %9s %4s"
puts $report [format $format port dir link "far end" master buffers "distance" ends]
foreach line $lines {
  puts $report [format $format {*}$line]
}

# summarize by bus and by group
set by_bus {}
set by_group {}
foreach line $lines {
  lassign $line port direction link name master buffers distance
  if {$distance eq "-"} {
    continue
  }
  set bus [regsub {^(rx_[a-z]+)_[0-9]+$} [regsub {\[[0-9]+\]$} $port {}] {\1_L}]
  set entry [list $distance [logic_of $name $master] $buffers]
  dict lappend by_bus $bus $entry
  dict lappend by_group [group_of $bus] $entry
}

# One line per key gives the pins, the median and maximum distance, the buffers on the way and the
# far ends that occur most often. Pins tied off at the top are counted but left out of the distances,
# since a tie cell is placed wherever there is room and carries no timing.
proc summary_line {key entries} {
  set distances {}
  set buffers {}
  set counts {}
  foreach entry $entries {
    lassign $entry distance what count
    dict incr counts $what
    if {![string match TIE* $what]} {
      lappend distances $distance
      lappend buffers $count
    }
  }
  if {![llength $distances]} {
    return [format "%-32s %5d %8s %8s  %-8s %s" $key [llength $entries] - - - [join [dict keys $counts] {, }]]
  }
  set shares [lsort -stride 2 -index 1 -integer -decreasing $counts]
  set named {}
  foreach {what count} [lrange $shares 0 5] {
    lappend named "$what $count"
  }
  set buffer_range "[tcl::mathfunc::min {*}$buffers] to [tcl::mathfunc::max {*}$buffers]"
  return [format "%-32s %5d %8.1f %8.1f  %-8s %s" $key [llength $entries] [median $distances] \
    [tcl::mathfunc::max {*}$distances] $buffer_range [join $named {, }]]
}

set summary_format "%-32s %5s %8s %8s  %-8s %s"
puts $report ""
puts $report [format $summary_format bus pins median max buffers "far ends, most common first"]
foreach bus [lsort [dict keys $by_bus]] {
  puts $report [summary_line $bus [dict get $by_bus $bus]]
}

puts $report ""
puts $report [format $summary_format group pins median max buffers "far ends, most common first"]
set summary {}
foreach label [concat [dict keys $groups] other] {
  if {[dict exists $by_group $label]} {
    lappend summary [summary_line $label [dict get $by_group $label]]
    puts $report [lindex $summary end]
  }
}
if {$unconnected} {
  puts $report "$unconnected pins unconnected"
}

if {$report ne "stdout"} {
  close $report
  file rename -force $report_path.new $report_path
  progress "report in $report_path"
}
foreach text $summary {
  progress $text
}
progress "[llength $lines] pins on [llength $partitions] partitions, done"
