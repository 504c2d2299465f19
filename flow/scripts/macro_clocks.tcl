# Partition and SRAM clocks

source /opt/signoff/sdc.tcl

set tree_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_tag]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
set dbu [$block getDbUnitsPerMicron]

proc place_buffer {master name x y input_net} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Buffers every 80 um at most along a straight run, the last one at its end. Returns the last net.
proc run_to {net x0 y0 x1 y1 label} {
  global tree_master dbu
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / (80.0 * $dbu))))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [place_buffer $tree_master ${label}_$step $x $y $net]
  }
  return $net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# group the held clock pins by instance
# cts.tcl disconnected them from the core clock's root net before the tree was built.
set held_by_inst [dict create]
foreach {iterm net} $held_pins {
  dict lappend held_by_inst [[$iterm getInst] getName] $iterm
  set root_net $net
}

# find the leaf nets
# A leaf net drives the clock pins of flip-flops directly. It is found below the root net through
# the tree's buffers, without entering a clock gate's branch.
set leaves [list]
set waiting [list $root_net]
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      incr registers
    } elseif {[regexp {^BUF} $master] && ![string match *clkmux* [$inst getName]]} {
      lappend waiting [[$inst findITerm Y] getNet]
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}
puts "macro clocks: [llength $leaves] leaf buffers below [$root_net getName]"

# hang each SRAM from its nearest leaf buffer's input
# The new buffer takes the leaf buffer's input, so that the SRAM is clocked with that leaf's registers.
# It stands at the SRAM's clock pin. Placed at the leaf buffer instead, 12.1 um from the pin, it
# clocked the hold queue's upper SRAM 20 ps after that leaf's registers in release-2, and flat timing
# read 600.1 ps of insertion there against 595 ps.
dict for {name iterms} $held_by_inst {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "pob_link"} {
    continue
  }
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set label [string map {/ _ . _ [ _ ] _ \\ {}} $name]_clock
  set net [place_buffer $tree_master $label $pin_x $pin_y [[$best findITerm A] getNet]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "macro clocks: %s from the input of %s, %.1f um from its clock pin" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Buffers from a root net south to just above the given partition pins, which are off their nets,
# then east and west along them, with a tap buffer for each pin.
proc build_trunk {root_net iterms label suffix} {
  global dbu tree_master
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] root_x root_y
    }
  }
  set pins [list]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm [[$iterm getInst] getName]]
  }
  set pins [lsort -integer -index 0 $pins]
  set trunk_y [expr {[lindex $pins 0 1] + int(8 * $dbu)}]
  set trunk [place_buffer $tree_master ${label}_root $root_x $root_y $root_net]
  set trunk [run_to $trunk $root_x $root_y $root_x $trunk_y ${label}_trunk]
  foreach side {west east} {
    set net $trunk
    set x $root_x
    foreach pin [expr {$side eq "west" ? [lreverse $pins] : $pins}] {
      lassign $pin pin_x pin_y iterm name
      if {($side eq "west") != ($pin_x < $root_x)} {
        continue
      }
      set prefix [string map {/ _ . _ [ _ ] _ \\ {}} $name]_$suffix
      set net [run_to $net $x $trunk_y $pin_x $trunk_y ${prefix}_run]
      set x $pin_x
      $iterm connect [place_buffer $tree_master ${prefix}_tap $pin_x $trunk_y $net]
    }
  }
}

# build the partitions' trunk
# The trunk runs from the test multiplexer to a tap above each partition's core_clk pin. The partition's
# scan_clk pin joins the same tap net, so that in shift both pins see the one clock about a micron of wire
# apart, and anything that delays the partition goes ahead of the tap.
set link_pins [list]
dict for {name iterms} $held_by_inst {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "pob_link"} {
    lappend link_pins [$inst findITerm core_clk]
  }
}
build_trunk $root_net $link_pins link_clock clock
foreach iterm $link_pins {
  [[$iterm getInst] findITerm scan_clk] connect [$iterm getNet]
}
detailed_placement
estimate_parasitics -placement

# read the partition's insertion
set block_insertion ""
foreach line [split [exec cat $::env(POB_BLOCK_TREES)] "\n"] {
  if {[regexp {^core_clk\s+ss\s+\d+\s+\S+\s+(\S+)} $line match value]} {
    set block_insertion $value
  }
}
if {$block_insertion eq ""} {
  stage_fail "no core_clk ss line in $::env(POB_BLOCK_TREES)"
}

# The top's register and SRAM clock pin arrivals and each partition's registers' mean arrival at the
# slow corner, in ps.
proc core_arrivals {} {
  global block block_insertion held_by_inst
  set top [list]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      lappend top [expr {1e12 * [dict get $corners ss]}]
    }
  }
  set srams [list]
  dict for {name iterms} $held_by_inst {
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] eq "pob_link"} {
        continue
      }
      set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      lappend srams [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss]}]
    }
  }
  set links [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
      set pin [sta::find_pin "[$inst getName]/core_clk"]
      set at_pin [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss]
      dict set links [$inst getName] [expr {1e12 * $at_pin + $block_insertion}]
    }
  }
  return [list $top $links $srams]
}

# delay the top's tree at its root
# The partitions' registers sit about 250 ps behind their pins, so the top's own trees, which the builder
# reached sooner, are delayed as a whole until their registers' mean meets the latest partition's. The
# earlier partitions and clock gates are brought up afterwards by the branch balance.
# The first round puts in one buffer only and does not count its delay: it also takes the top's trees
# off the multiplexer's net, which sped the partitions' trunk by 23 ps in top-r8. Counted without that,
# top-r9 took one buffer more than top-r8, and its latest registers reached 597.8 ps at global route
# against 570.9 ps.
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] mux_x mux_y
  }
}
# The delay stops where the top's latest register or SRAM pin would pass 575 ps, at the step by which
# that latest pin moved a buffer in the round before (in release-2 it moved 29 ps a buffer where the
# mean moved 25). Flat timing's late insertion, judged against 595 ps, came out 0 to 7 ps above this
# estimate's latest register in top-r13 and release-2.
set tree_net $root_net
set buffer_delay 25.0
set latest_step 25.0
set insertion_cap 575.0
set added 0
for {set round 0} {$round < 4} {incr round} {
  lassign [core_arrivals] top links srams
  set latest [tcl::mathfunc::max {*}[dict values $links]]
  set lag [expr {$latest - [mean $top]}]
  set top_latest [tcl::mathfunc::max {*}$top {*}$srams]
  puts [format "macro clocks: top registers %.1f to %.1f ps, mean %.1f, SRAM pins %.1f to %.1f ps, latest partition %.1f ps" \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $top] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] $latest]
  set count [expr {int(floor($lag / $buffer_delay))}]
  set room [expr {int(floor(($insertion_cap - $top_latest) / $latest_step))}]
  if {$count > $room} {
    puts [format "macro clocks: %d buffers would fit the lag, %d fit under %.0f ps" $count $room $insertion_cap]
    set count $room
  }
  if {$count < 1} {
    break
  }
  if {$round == 0} {
    set count 1
  }
  set loads [list]
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "link_clock_root"} {
      lappend loads $iterm
    }
  }
  set net $tree_net
  for {set step 0} {$step < $count} {incr step} {
    set net [place_buffer $delay_master core_clock_delay_${round}_$step $mux_x $mux_y $net]
    incr added
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set tree_net $net
  detailed_placement
  estimate_parasitics -placement
  set before [mean $top]
  lassign [core_arrivals] top links srams
  if {$round > 0} {
    set buffer_delay [expr {max(5.0, ([mean $top] - $before) / $count)}]
    set latest_step [expr {max($buffer_delay, ([tcl::mathfunc::max {*}$top {*}$srams] - $top_latest) / $count)}]
  }
}
puts "macro clocks: $added delay buffers at the root of the top's tree"
