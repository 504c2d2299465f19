# Netlist queries

# Follow a clock net back through buffers, inverters and clock gates to its root. A test multiplexer
# is followed on its functional input, so that every tree is named after its functional clock pin.
proc clock_root {net} {
  global root_cache
  set start $net
  if {[info exists root_cache($start)]} {
    return $root_cache($start)
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [set root_cache($start) [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [set root_cache($start) "undriven:[$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin CLK
    } elseif {[regexp {clkmux/} [$inst getName]] && [$inst findITerm A1] ne "NULL"} {
      set pin A1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin A
    } else {
      return [set root_cache($start) "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return [set root_cache($start) "undriven:[$inst getName]/$pin"]
    }
  }
  return [set root_cache($start) "deep:[$start getName]"]
}

# The flip-flop that drives a net through buffers and inverters, or NULL.
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# The flip-flop that drives a net through buffers and inverters, or the input port, or NULL.
proc data_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# A first synchronizer stage takes its D from a flip-flop of another tree. No chain segment may end
# on one, since its output would then also feed a lockup latch or the scan output.
proc first_stage {inst} {
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
}

# Order points {x y item} in bands of four rows from north to south, alternating direction in each
# band, and return the items.
proc serpentine_points {points} {
  set band [expr {round(4 * 0.270 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed [list]
  foreach point $points {
    lassign $point x y item
    set row [expr {-(int($y) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc serpentine {insts} {
  return [serpentine_points [lmap inst $insts {concat [$inst getLocation] [list $inst]}]]
}

# Replace the connection of a pin, whatever it was.
proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Move a segment's last flip-flop forward past any first synchronizer stages.
proc end_safely {insts} {
  for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $insts $index]
    if {![first_stage $inst]} {
      return [concat [lreplace $insts $index $index] [list $inst]]
    }
  }
  stage_fail "every flip-flop of a segment is a first synchronizer stage"
}

# Put a chain of COUNT clock buffers ahead of a pin, all at x y, named NAME_0, NAME_1 and so on.
proc buffer_ahead {iterm master name x y count} {
  set block [ord::get_db_block]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $master ${name}_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_${step}_clk]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $iterm connect $net
  }
}
