# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] netlist.tcl]

# Time the functional mode as sign-off does, with the test pins held. The shift mode is repaired for
# hold in its own stage after this one.
set ::env(POB_TEST_PINS) held
read_db $build/placed.odb
read_constraints
set_parasitics
free_test_muxes
apply_dont_use
set block [ord::get_db_block]
set reports $build/reports
estimate_parasitics -placement

# build the trees
# Every tree starts at its test multiplexer, or at the clock pin where the level has none. The wire
# model sits on M5 (see set_parasitics). Non-default rules stay off, because repair_timing after the
# tree stops on them (ODB-0445).
set clock_buffers [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag]
# At the top the gates, SRAMs and partitions form one macro tree, which the builder clustered 231 um wide
# with long unbuffered wires. Those wires came out 70 to 250 ps slower at global route than estimated, so
# the top's macro clusters are kept to 60 um and its wires buffered every 60 um.
set tree_args [list]
if {$design eq "pob_top"} {
  set tree_args [list -macro_clustering_size 8 -macro_clustering_max_diameter 60 -distance_between_buffers 60]
}
# take the partitions and SRAMs off the core tree
# The builder put them on a macro tree and balanced the top's registers to the partitions' own insertion
# with chains of up to 18 delay buffers, which left the top's registers at 550 to 674 ps and clocked two
# SRAMs 180 ps apart (so-top-2). They join the built tree in macro_clocks.tcl instead.
set held_pins [list]
if {$design eq "pob_top"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk wclk rclk core_clk scan_clk}} {
        lappend held_pins $iterm $net
        $iterm disconnect
      }
    }
  }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_tag -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -balance_levels -apply_ndr none -repair_clock_nets {*}$tree_args
report_cts -out_file $reports/cts.rpt
puts [exec cat $reports/cts.rpt]
if {[llength $held_pins]} {
  source [file join [file dirname [info script]] macro_clocks.tcl]
}

# clock capture registers from the root
# Inputs that are timed from their clock pin (the lane inputs and tx_rst) must be captured early, since
# they hold for only 100 ps after the edge. Their registers leave the balanced tree and hang on a short
# branch of BUFx16f beside the test multiplexer, so that their insertion is the multiplexer and two
# buffers. A BUFx8 at the end of the branch gave 65 ps of slew at TT on the farthest capture register,
# against the 60 ps that sign-off allows on ASAP7 clock pins.
set capture_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_tag]
set branches [dict create]
foreach mux_output [$block getInsts] {
  # The top has no input timed from its clock pin, so its port registers stay on the balanced tree.
  if {$design ne "pob_link"} {
    break
  }
  if {![regexp {^(.*clkmux)/} [$mux_output getName] match prefix] || [$mux_output findITerm A1] eq "NULL"} {
    continue
  }
  set root_net [[$mux_output findITerm Y] getNet]
  set func_net [[$mux_output findITerm A1] getNet]
  set func_pin [lindex [lmap bterm [$func_net getBTerms] {$bterm getName}] 0]
  set captures [list]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source eq "NULL" || [$source getName] in {scan_en test_mode}} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] eq $func_pin} {
      lappend captures $inst
    }
  }
  if {![llength $captures]} {
    continue
  }
  set name [string map {/ _ . _ [ _ ] _ \\ {}} $prefix]_capture
  set buffer [odb::dbInst_create $block $capture_buffer ${name}_buffer]
  lassign [$mux_output getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set capture_net [odb::dbNet_create $block ${name}_clk]
  $capture_net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $capture_net

  # split the branch by location
  # One BUFx16f for all 34 capture registers of a lane gave 64 ps of slew at TT on the farthest, so
  # the branch fans out to groups of at most 12 neighbours, each with a buffer of its own.
  set ordered [lsort -integer -index 0 [lmap inst $captures {list [lindex [$inst getLocation] 0] $inst}]]
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first 12} {
    set members [lmap entry [lrange $ordered $first [expr {$first + 11}]] {lindex $entry 1}]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr sum_x $inst_x
      incr sum_y $inst_y
    }
    set group_buffer [odb::dbInst_create $block $capture_buffer ${name}_group_$group]
    $group_buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $group_buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_group_${group}_clk]
    $group_net setSigType CLOCK
    [$group_buffer findITerm A] connect $capture_net
    [$group_buffer findITerm Y] connect $group_net
    foreach inst $members {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $group_net
    }
    incr group
  }
  dict set branches $func_pin [list $buffer $root_net $captures]
  puts "capture branch $name: [llength $captures] registers of $func_pin inputs"
}

# The chain that starts at a scan input: its flip-flops and lockup latches in order, then the scan
# output buffer. Buffers that placement put on a QN net are looked through.
proc chain_members {net} {
  set members [list]
  while {1} {
    set next ""
    set waiting [list $net]
    while {$next eq "" && [llength $waiting]} {
      set waiting [lassign $waiting net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") ||
            [string match scan_out_buffer_* [$inst getName]]} {
          set next $inst
        } elseif {[$iterm isInputSignal] && [string match BUF* $master] && ![string match *clkmux* [$inst getName]]} {
          lappend waiting [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      stage_fail "chain breaks after [llength $members] members"
    }
    lappend members $next
    if {[string match scan_out_buffer_* [$next getName]]} {
      return $members
    }
    set net [[$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
}

# reorder the chains by leaf
# Neighbours on a chain that hang on different leaf buffers see their skew as a hold miss on SI. Each
# tree's segment is therefore ordered by leaf net, the leaves in a serpentine of their centres and the
# flip-flops of a leaf in a serpentine of their own.
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    continue
  }
  set members [chain_members [$bterm getNet]]
  set segments [list]
  set segment [list]
  foreach member $members {
    if {[string match SDF* [[$member getMaster] getName]]} {
      lappend segment $member
    } else {
      lappend segments $segment $member
      set segment [list]
    }
  }
  # Start from the net that the first flip-flop reads, behind the port's input buffer.
  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach {segment link} $segments {
    set leaves [dict create]
    foreach inst $segment {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set points [list]
    dict for {leaf insts} $leaves {
      set x 0.0
      set y 0.0
      foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      lappend points [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $insts]
    }
    set ordered [list]
    foreach insts [serpentine_points $points] {
      lappend ordered {*}[serpentine $insts]
    }
    set ordered [end_safely $ordered]
    foreach inst $ordered {
      rewire [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {[string match DLL* [[$link getMaster] getName]]} {
      rewire [$link findITerm D] $previous
      rewire [$link findITerm CLK] [[[lindex $ordered end] findITerm CLK] getNet]
      set previous [[$link findITerm Q] getNet]
      # move the lockup latch beside the flip-flop it follows
      # Placement put the latch between the two trees it joins, but it now hangs on the leaf of the
      # segment's last flip-flop. In release-6 the top's one latch sat 54 um from that leaf's buffer
      # and its clock pin saw 62.0 ps of slew at TT, against the 60 ps that sign-off allows. A latch
      # farther than half a cluster's diameter (20 um) from that flip-flop goes beside it; the
      # legalization below puts it on a free site.
      lassign [[lindex $ordered end] getLocation] last_x last_y
      lassign [$link getLocation] link_x link_y
      set distance [expr {abs($last_x - $link_x) + abs($last_y - $link_y)}]
      if {$distance > [ord::microns_to_dbu 20.0]} {
        $link setLocation $last_x $last_y
        $link setPlacementStatus PLACED
        puts [format "lockup latch %s: moved %.1f um to %s" [$link getName] [ord::dbu_to_microns $distance] \
          [[lindex $ordered end] getName]]
      }
    } else {
      rewire [$link findITerm A] $previous
    }
  }
  puts "chain $chain: [expr {[llength $members] - 1}] members reordered over their leaf nets"
}

# legalize the tree
detailed_placement

# read the constraints again
# Port budgets count from the mean clock arrival, which exists only now, so the SDC is read again with
# the tree marked as built and every clock propagated.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_test_muxes
estimate_parasitics -placement
report_stage "clock tree"

# The latest register of a clock at the slow corner less the earliest of its capture branch.
proc branch_advance {clock captures} {
  source /opt/signoff/sdc.tcl
  set pins [dict get [::clock_arrival::latencies] $clock]
  set names [dict create]
  foreach inst $captures {
    dict set names [string map {\\ {}} [$inst getName]] 1
  }
  set latest 0.0
  set earliest 1.0
  dict for {pin corners} $pins {
    set time [dict get $corners ss]
    if {[dict exists $names [string map {\\ {}} [sta::get_full_name [$pin instance]]]]} {
      set earliest [expr {min($earliest, $time)}]
    } else {
      set latest [expr {max($latest, $time)}]
    }
  }
  return [expr {($latest - $earliest) * 1e12}]
}

# slow the capture branches
# A branch may run at most 70 ps ahead of the rest of its tree at the slow corner, which keeps the tree's
# skew within 80 ps. A buffer goes at the head of a branch, beside the multiplexer, until it does.
set head_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_tag]
dict for {clock branch} $branches {
  lassign $branch head root_net captures
  for {set step 0} {$step < 4} {incr step} {
    set advance [branch_advance $clock $captures]
    puts [format "capture branch of %s: %.1f ps ahead of its tree with %d head buffers" $clock $advance $step]
    if {$advance <= 70.0} {
      break
    }
    set buffer [odb::dbInst_create $block $head_master "[$head getName]_head_$step"]
    lassign [$head getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$head getName]_head_${step}_clk"]
    $net setSigType CLOCK
    rewire [$head findITerm A] $net
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    set head $buffer
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
report_stage "capture branches"

# balance the clock gates' branches
# Only the top needs this: its gated branches came out up to 110 ps ahead of its free registers.
if {$design eq "pob_top"} {
  set ::balance_margin 35.0
  set ::balance_parasitics placement
  source [file join [file dirname [info script]] balance_gates.tcl]
}
report_trees $reports/cts_trees_before_repair.rpt

# repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 8
detailed_placement
estimate_parasitics -placement
report_stage "setup repair"
write_db $build/cts_tree.odb

# repair hold at both corners
repair_timing -hold -hold_margin 3 -max_buffer_percent 20
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage "hold repair"

# check placement
if {[catch {check_placement -verbose} result]} {
  stage_fail "placement is illegal: $result"
}

report_trees $reports/cts_trees.rpt
report_timing_files $reports cts
write_figures $reports cts

write_db $build/cts.odb
puts "clock tree: wrote $build/cts.odb"
