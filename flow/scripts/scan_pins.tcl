# Alignment of the partitions' scan clock pins

# A partition's lane and transmit trees take scan_clk at its scan_clk pin, and its core tree at its
# core_clk pin, behind the top's core multiplexer and the partitions' trunk. The partition is signed off
# with both pins clocked at once, so in shift both pins must be reached together: in top-r8 the core_clk
# pin came about 170 ps later under scan_clk, and flat timing read 86 ps of hold on the transmit side's
# reset synchronizers. Buffers ahead of each pin's tap on the scan clock trunk bring it to its core_clk
# pin's arrival under scan_clk. The caller has read an SDC in which scan_clk reaches both pins (the shift
# SDC, or the functional one with the test pins free), and sourced netlist.tcl and the sign-off's sdc.tcl.

# arrival of scan_clk at a partition pin at SS, in ps
# It is read after ::clock_arrival::latencies has measured the design as it is.
proc pin_arrival {inst pin_name} {
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals scan_clk ss]} {
    stage_fail "no scan_clk arrival at [$inst getName]/$pin_name: $arrivals"
  }
  return [expr {1e12 * [dict get $arrivals scan_clk ss]}]
}

# the partitions, as block instances with both clock pins
proc scan_pin_partitions {} {
  set partitions [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm scan_clk] ne "NULL" && [$inst findITerm core_clk] ne "NULL"} {
      lappend partitions $inst
    }
  }
  return $partitions
}

# Align each partition's scan_clk pin to its core_clk pin, or to $offset ps after it. Each round adds
# the number of buffers that the lag gives, rounded to the nearest, at the delay that the last round
# measured per buffer, and runs $settle (legalize and estimate again) before the next round measures.
# With $settle empty only one round runs, at $buffer_delay, and the caller legalizes. Buffers are named
# <instance>_scan_clk_delay_<tag>_<round>. Returns the number of buffers added.
proc align_scan_pins {tag rounds settle {buffer_delay 25.0} {offset 0.0}} {
  set block [ord::get_db_block]
  set partitions [scan_pin_partitions]
  if {![llength $partitions]} {
    return 0
  }
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_tag]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set moved 0
    set before [dict create]
    ::clock_arrival::latencies
    foreach inst $partitions {
      set lag [expr {[pin_arrival $inst core_clk] - [pin_arrival $inst scan_clk]}]
      set count [expr {int(round(($lag + $offset) / $buffer_delay))}]
      puts [format "scan pins %s: %s scan_clk pin %.1f ps before its core_clk pin, %d buffers at %.1f ps for %.1f ps after it" \
        $tag [$inst getName] $lag [expr {max(0, $count)}] $buffer_delay $offset]
      if {$count < 1} {
        continue
      }
      dict set before [$inst getName] [list [pin_arrival $inst scan_clk] $count]
      set prefix [string map {/ _ . _} [$inst getName]]
      set tap [$block findInst ${prefix}_scan_clock_tap]
      if {$tap eq "NULL"} {
        stage_fail "[$inst getName] has no scan clock tap"
      }
      lassign [$tap getLocation] x y
      buffer_ahead [$tap findITerm A] $delay_master ${prefix}_scan_clk_delay_${tag}_$round $x $y $count
      incr added $count
      incr moved
    }
    if {!$moved || $settle eq ""} {
      break
    }
    uplevel #0 $settle
    ::clock_arrival::latencies
    set gained 0.0
    set buffers 0
    dict for {name change} $before {
      lassign $change arrival count
      set gained [expr {$gained + [pin_arrival [$block findInst $name] scan_clk] - $arrival}]
      incr buffers $count
    }
    set buffer_delay [expr {max(5.0, $gained / $buffers)}]
  }
  puts "scan pins $tag: $added buffers ahead of the partitions' scan_clk pins"
  return $added
}
