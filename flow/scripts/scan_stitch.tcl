# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist.tcl]

read_db $build/global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4
set lockup_master [$db findMaster DLLx1_ASAP7_75t_${primary_tag}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_${primary_tag}]

# group flip-flops by tree
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
    incr flop_count
  }
}
if {$flop_count == 0} {
  stage_fail "no scan flip-flop to stitch"
}
foreach root [dict keys $domains] {
  if {![string match {[a-z]*} $root] || [string match *:* $root] || [string match */* $root]} {
    stage_fail "scan flip-flops on a clock that reaches no pin: $root"
  }
  puts [format "tree %-12s %6d flip-flops" $root [llength [dict get $domains $root]]]
}

# share out the trees
# The largest tree is cut into strips by x. Every other tree goes whole to the chain whose quarter
# of the die holds its centre, and the strips of the largest tree make up the balance.
set die [$block getDieArea]
set die_width [$die dx]
set main_root ""
foreach root [dict keys $domains] {
  if {$main_root eq "" || [llength [dict get $domains $root]] > [llength [dict get $domains $main_root]]} {
    set main_root $root
  }
}
set target [expr {double($flop_count) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set others($chain) [list]
  set other_count($chain) 0
}
foreach root [lsort [dict keys $domains]] {
  if {$root eq $main_root} {
    continue
  }
  set insts [dict get $domains $root]
  set sum 0
  foreach inst $insts {
    incr sum [lindex [$inst getLocation] 0]
  }
  set chain [expr {min($chain_count - 1, int(double($sum) / [llength $insts] / $die_width * $chain_count))}]
  lappend others($chain) $root
  incr other_count($chain) [llength $insts]
}
set by_x [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domains $main_root] {
  list [lindex [$inst getLocation] 0] $inst}]] {lindex $entry 1}]
set taken 0
set main_total [llength $by_x]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $chain_count - 1} {
    set size [expr {$main_total - $taken}]
  } else {
    set size [expr {max(0, min($main_total - $taken, round($target) - $other_count($chain)))}]
  }
  set strip($chain) [lrange $by_x $taken [expr {$taken + $size - 1}]]
  incr taken $size
}

# find the chain ports
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %-11s %8s %8s  %s" chain scan_in scan_out flops lockups trees]
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {

  # order the segments
  set segments [list [list $main_root [serpentine $strip($chain)]]]
  foreach root $others($chain) {
    lappend segments [list $root [serpentine [dict get $domains $root]]]
  }
  set segments [lmap segment $segments {
    lassign $segment root insts
    if {![llength $insts]} {
      continue
    }
    list $root [end_safely $insts]
  }]

  # stitch
  set previous [port_net "scan_in\[$chain\]"]
  set previous_root ""
  set previous_flop "NULL"
  set lockups 0
  set length 0
  foreach segment $segments {
    lassign $segment root insts
    if {$previous_root ne "" && $root ne $previous_root} {

      # Put a lockup latch behind the last flip-flop of a tree, clocked with it, so that the next tree
      # may capture up to half a scan period late without a hold miss.
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [$previous_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    foreach inst $insts {
      rewire [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
      set previous_flop $inst
      incr length
    }
    set previous_root $root
  }

  # Drive scan_out through a buffer from the last flip-flop, in place of the RTL's tie.
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  lassign [$previous_flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set trees [join [lmap segment $segments {format "%s (%d)" [lindex $segment 0] [llength [lindex $segment 1]]}] ", "]
  puts $report [format "%-6d %-10s %-11s %8d %8d  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $length $lockups $trees]
  puts [format "chain %d: %d flip-flops, %d lockup latches, ends on %s: %s" $chain $length $lockups \
    [$previous_flop getName] $trees]
  incr lockup_total $lockups
}
close $report

# remove the scan-in ties
set removed 0
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    stage_fail "tie [$inst getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}

# check the chains
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [string match scan_tie* [$net getName]]} {
      incr loose
    }
  }
}
if {$loose > 0} {
  stage_fail "$loose scan inputs are not stitched"
}
puts "scan stitch: $flop_count flip-flops in $chain_count chains, $lockup_total lockup latches, $removed ties removed"
puts [exec cat $build/reports/scan_chains.rpt]

write_db $build/stitched.odb
puts "scan stitch: wrote $build/stitched.odb"
