# Clock gate branch balance

# The tree builder gives a clock gate's branch fewer levels than the free registers, and it times the
# partitions from their views' insertion, so both arrive early against the free registers. Buffers go
# ahead of each early gate and each partition's tap until its registers' mean arrival at the slow corner
# is within a margin of the free registers' mean. A partition's registers count at the arrival at its clock
# pin plus its own tree's mean insertion, from the partition's tree report.

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] netlist.tcl]

# find the gate above a register
# The clock net is followed up through buffers and inverters to the first clock gate, or to the root.
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match *clkmux* [$driver getName]]} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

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

# measure the branches
# Returns the free registers' arrivals under the key "free", each gate's registers under the gate's name
# and each partition's registers under the partition's name, in ps at the slow corner.
proc branch_arrivals {} {
  global block block_insertion
  set arrivals [dict create free {}]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set gate [gate_above $inst]
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend arrivals $key [expr {1e12 * [dict get $corners ss]}]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm core_clk] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/core_clk"]
    set at_pin [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss]
    dict set arrivals [$inst getName] [list [expr {1e12 * $at_pin + $block_insertion}]]
  }
  return $arrivals
}

# the input of the tap that drives both of a partition's clock pins
proc partition_feed {inst} {
  foreach iterm [[[$inst findITerm core_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      return [[$iterm getInst] findITerm A]
    }
  }
  stage_fail "no tap drives the clock pins of [$inst getName]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# find the target
set arrivals [branch_arrivals]
set target [mean [dict get $arrivals free]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [dict exists $arrivals [$inst getName]]} {
    puts [format "balance: %s registers at %.1f ps" [$inst getName] [dict get $arrivals [$inst getName]]]
  }
}
puts [format "balance: free registers at %.1f ps" $target]

set margin [expr {[info exists ::balance_margin] ? $::balance_margin : 20.0}]
set parasitics [expr {[info exists ::balance_parasitics] ? $::balance_parasitics : "placement"}]

# hoist the late branches
# A gate whose registers come more than 30 ps after the free registers takes its clock from one level
# further up the tree, which saves it a buffer and its wire. A buffer left without a load is removed.
set hoisted 0
for {set round 0} {$round < 2} {incr round} {
  set moved 0
  dict for {name values} $arrivals {
    if {$name eq "free" || [mean $values] <= $target + 30.0} {
      continue
    }
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set input [$inst findITerm CLK]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr moved
  }
  if {!$moved} {
    break
  }
  incr hoisted $moved
  detailed_placement
  estimate_parasitics -$parasitics
  set arrivals [branch_arrivals]
  set target [mean [dict get $arrivals free]]
}
puts "balance: $hoisted late branches hoisted"

# delay the early branches
# A round puts as many buffers ahead of each branch as its lag beyond the margin needs, at the delay
# that one buffer gave in the round before, rounded up. After the tree the margin is 35 ps and rounds
# repeat on placement estimates, because branches moved by up to 250 ps once routed; at global route
# one round on the routed estimate brings them to within 15 ps of the target.
set rounds [expr {$parasitics eq "placement" ? 4 : 1}]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
set buffer_delay 25.0
set added 0
set stage [expr {$parasitics eq "placement" ? "tree" : "route"}]
for {set round 0} {$round < $rounds} {incr round} {
  set moved [dict create]
  dict for {name values} $arrivals {
    if {$name eq "free"} {
      continue
    }
    set lag [expr {$target - $margin - [mean $values]}]
    set count [expr {int(ceil($lag / $buffer_delay))}]
    if {$lag <= 0.0 || $count < 1} {
      continue
    }
    set inst [$block findInst $name]
    set input [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock]} {
      set input [partition_feed $inst]
      set inst [$input getInst]
    }
    lassign [$inst getLocation] x y
    buffer_ahead $input $delay_master [string map {/ _ . _ [ _ ] _ \\ {}} $name]_delay_${stage}_$round $x $y $count
    incr added $count
    dict set moved $name [list [mean $values] $count]
  }
  if {![dict size $moved]} {
    break
  }
  detailed_placement
  estimate_parasitics -$parasitics
  set arrivals [branch_arrivals]
  set gained 0.0
  set buffers 0
  dict for {name change} $moved {
    lassign $change before count
    set gained [expr {$gained + [mean [dict get $arrivals $name]] - $before}]
    incr buffers $count
  }
  set buffer_delay [expr {max(5.0, $gained / $buffers)}]
  puts [format "balance: round %d delayed %d branches by %d buffers, %.1f ps a buffer" $round [dict size $moved] $buffers $buffer_delay]
}

# report the branches
set all [list]
set early 0
dict for {gate_name values} $arrivals {
  lappend all {*}$values
  if {$gate_name ne "free" && [mean $values] < $target - $margin - 10.0} {
    incr early
  }
}
puts [format "balance: %d buffers added, registers from %.1f to %.1f ps, %d branches still early" $added \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $early]
detailed_placement
estimate_parasitics -$parasitics
