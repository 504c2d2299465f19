# Floorplan and scan check

set failures 0
set checked 0

proc report_item {item passed message} {
  global failures checked
  incr checked
  if {$passed} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc list_some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# read the database
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  puts "FAIL database: set CHECK_DB to a placed database"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
puts "floorplan check of $design in $::env(CHECK_DB)"
if {$design ni {pob_link pob_top}} {
  puts "FAIL database: $design is neither pob_link nor pob_top"
  exit 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set die_y0 [microns [$die yMin]]
set die_y1 [microns [$die yMax]]
set tolerance 0.01

# sort the instances
set macros [list]
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
  }
}
puts [format "found %d cells and %d macros on a die of %.3f x %.3f um" \
  [llength $cells] [llength $macros] [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# check placement status
set unplaced [list]
foreach inst [concat $cells $macros] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
report_item placement [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "[llength $unplaced] instances unplaced: [list_some $unplaced]" : "every instance is placed"}]

# check utilization
# The partition outline is drawn at 58% with 10% left for the clock tree and repair, so a placed
# partition lies between 50% and 58%. A routed one carries the tree and the repairs, so at the final
# stage the figure is reported and the band is judged on the placed database.
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  report_item stage 0 "CHECK_STAGE is $stage, neither placed nor final"
} elseif {$design eq "pob_link" && $stage eq "final"} {
  puts [format "note utilization: %.1f%% of a %.0f um2 core after the tree and repairs, the 50 to 58%% band is judged when placed" \
    $utilization $core_area]
} elseif {$design eq "pob_link"} {
  report_item utilization [expr {$utilization >= 50.0 && $utilization <= 58.0}] \
    [format "%.1f%% of a %.0f um2 core (50 to 58)" $utilization $core_area]
} else {
  puts [format "note utilization: %.1f%% of a %.0f um2 core, no target at the top" $utilization $core_area]
}

# check channels
if {$design eq "pob_top"} {
  set partitions [list]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pob_link"} {
      set box [$inst getBBox]
      lappend partitions [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [$inst getName]]
    }
  }
  set partitions [lsort -real -index 0 $partitions]
  set order [lmap entry $partitions {lindex $entry 3}]
  report_item partitions [expr {$order eq {u_link0 u_link1 u_link2 u_link3}}] "placed west to east as [join $order {, }]"
  # The partitions stand in one row on the port-buffer strip, which is at least one row and at most
  # 5.4 um tall, so that the die keeps its area goal.
  set core_y0 [microns [$core yMin]]
  set link_y0 [lindex $partitions 0 2]
  set strip [expr {$link_y0 - $core_y0}]
  set apart [list]
  foreach entry $partitions {
    if {abs([lindex $entry 2] - $link_y0) > $tolerance} {
      lappend apart [lindex $entry 3]
    }
  }
  report_item partitions_south [expr {[llength $partitions] == 4 && [llength $apart] == 0 && $strip >= 0.27 && $strip <= 5.4}] \
    [expr {[llength $apart] ? "not in one row: [join $apart {, }]" : [format "all four at y %.3f um, on a %.3f um strip above the core's south edge (0.27 to 5.4)" $link_y0 $strip]}]
  set widths [list]
  set wide 0
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set gap [expr {[lindex $partitions $index 0] - [lindex $partitions [expr {$index - 1}] 1]}]
    lappend widths [format %.3f $gap]
    if {$gap > 12.0 + $tolerance || $gap < 0} {
      set wide 1
    }
  }
  report_item channels [expr {[llength $widths] == 3 && !$wide}] "widths [join $widths {, }] um (at most 12)"
}

# check keep-outs
set macro_boxes [lmap inst $macros {$inst getBBox}]
set inside [list]
foreach inst $cells {
  set box [$inst getBBox]
  foreach other $macro_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend inside [$inst getName]
      break
    }
  }
}
report_item macro_keepout [expr {[llength $inside] == 0}] \
  [expr {[llength $inside] ? "[llength $inside] cells overlap a macro: [list_some $inside]" : "no cell overlaps any of [llength $macros] macros"}]

if {$design eq "pob_top"} {

  # fabric stripes
  # A third of the M7 tracks stays free for the die's fabric buses, blocked from the south edge to the north.
  set m7 [$tech findLayer M7]
  set stripes [list]
  set short 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
      continue
    }
    lappend stripes [list [microns [$box xMin]] [microns [$box xMax]]]
    if {[microns [$box yMin]] > $die_y0 + $tolerance || [microns [$box yMax]] < $die_y1 - $tolerance} {
      incr short
    }
  }
  set blocked 0.0
  set last $die_x0
  foreach stripe [lsort -real -index 0 $stripes] {
    lassign $stripe x0 x1
    set x0 [expr {max($x0, $last)}]
    if {$x1 > $x0} {
      set blocked [expr {$blocked + $x1 - $x0}]
      set last $x1
    }
  }
  set share [expr {100.0 * $blocked / ($die_x1 - $die_x0)}]
  report_item m7_stripes [expr {$share >= 33.0 && $short == 0}] \
    [format "%d M7 stripes block %.1f%% of the width (at least 33), %d short of the full height" [llength $stripes] $share $short]

  # M7 straps
  set crossing [list]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $m7 || [$wire isVia]} {
          continue
        }
        set wx0 [microns [$wire xMin]]
        set wx1 [microns [$wire xMax]]
        foreach stripe $stripes {
          if {$wx0 < [lindex $stripe 1] - $tolerance && [lindex $stripe 0] + $tolerance < $wx1} {
            lappend crossing [format "%s at x %.2f" [$net getName] $wx0]
            break
          }
        }
      }
    }
  }
  report_item m7_straps [expr {[llength $crossing] == 0}] \
    [expr {[llength $crossing] ? "straps in the fabric stripes: [list_some $crossing]" : "no M7 strap in a fabric stripe"}]
}

# pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]] [microns [$box yMax]] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {place} {
  global die_y0 die_y1 tolerance
  if {![llength $place]} {
    return none
  }
  lassign $place x y0 y1 layer
  if {abs($y0 - $die_y0) <= $tolerance} {
    return south
  }
  if {abs($y1 - $die_y1) <= $tolerance} {
    return north
  }
  return side
}

# Check that every pin whose name matches a pattern lies on an edge, between x0 and x1, on one of the layers.
proc check_pins {item patterns edge x0 x1 layers} {
  global block
  set count 0
  set wrong [list]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set place [pin_box $bterm]
    set side [edge_of $place]
    if {$side ne $edge} {
      lappend wrong "$name on $side"
    } elseif {[lindex $place 0] < $x0 || [lindex $place 0] > $x1} {
      lappend wrong [format "%s at x %.2f" $name [lindex $place 0]]
    } elseif {[llength $layers] && [lindex $place 3] ni $layers} {
      lappend wrong "$name on [lindex $place 3]"
    }
  }
  set where [format "%s edge, x %.1f to %.1f um" $edge $x0 $x1]
  if {[llength $layers]} {
    append where ", on [join $layers { or }]"
  }
  report_item $item [expr {$count > 0 && [llength $wrong] == 0}] \
    [expr {$count == 0 ? "no pin matches [join $patterns { }]" : [llength $wrong] ? "[llength $wrong] of $count pins off the $where: [list_some $wrong]" : "$count pins on the $where"}]
  return $count
}

set placed_pins 0
if {$design eq "pob_link"} {
  set quarter [expr {($die_x1 - $die_x0) / 4.0}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set x0 [expr {$die_x0 + $lane * $quarter}]
    incr placed_pins [check_pins lane_pins_$lane [list rx_data_${lane}* rx_ctrl_$lane rx_clk_$lane rx_rst_$lane] \
      south $x0 [expr {$x0 + $quarter}] {}]
  }
  incr placed_pins [check_pins transmit_pins {tx_*} south $die_x0 $die_x1 {}]
  incr placed_pins [check_pins core_pins {iss_* cpl_* rdc_* sts_* cfg_* core_clk core_rst scan_* test_mode} \
    north $die_x0 $die_x1 {M3 M5}]
} else {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "pob_link"} {
      continue
    }
    set link [string range [$inst getName] end end]
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set quarter [expr {[microns [$box getDX]] / 4.0}]
    for {set lane 0} {$lane < 4} {incr lane} {
      set lane_x0 [expr {$x0 + $lane * $quarter}]
      incr placed_pins [check_pins link${link}_lane_pins_$lane \
        [list link${link}_rx_data_${lane}* link${link}_rx_ctrl_$lane link${link}_rx_clk_$lane link${link}_rx_rst_$lane] \
        south $lane_x0 [expr {$lane_x0 + $quarter}] {}]
    }
    incr placed_pins [check_pins link${link}_transmit_pins [list link${link}_tx_*] south $x0 [expr {$x0 + 4 * $quarter}] {}]
  }
  incr placed_pins [check_pins fabric_pins {fab_* reg_* core_clk core_rst scan_* test_mode} north $die_x0 $die_x1 {}]
}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr pin_count
  }
}
report_item pins_covered [expr {$placed_pins == $pin_count}] "$placed_pins of $pin_count signal pins have a side rule"

if {$design eq "pob_top"} {

  # port buffers
  # Every lane and transmit port, clocks included, meets exactly one buffer, which meets the partition
  # pin alone and lies in the strip within 2 um of its port in x.
  set strip_y1 $link_y0
  set near 2.0
  set port_count 0
  set bad [list]
  set strip_buffers [dict create]
  set worst 0.0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match link*_rx_* $name] && ![string match link*_tx_* $name]} {
      continue
    }
    incr port_count
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] != 1} {
      lappend bad "$name meets [llength $iterms] cells"
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      lappend bad "$name meets [$buffer getName] ([[$buffer getMaster] getName])"
      continue
    }
    set far_pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    set far_net [[$buffer findITerm $far_pin] getNet]
    set far_cells [expr {$far_net eq "NULL" ? {} : [lmap iterm [$far_net getITerms] {$iterm getInst}]}]
    set partition_pins [lsearch -all -inline -not -exact $far_cells $buffer]
    if {[llength $partition_pins] != 1 || ![[[lindex $partition_pins 0] getMaster] isBlock] ||
        [llength [$far_net getBTerms]]} {
      lappend bad "[$buffer getName] of $name does not meet a partition pin alone"
      continue
    }
    set box [$buffer getBBox]
    set place [pin_box $bterm]
    set offset [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - [lindex $place 0])}]
    set worst [expr {max($worst, $offset)}]
    if {![$buffer isPlaced] || [microns [$box yMin]] < $core_y0 - $tolerance || [microns [$box yMax]] > $strip_y1 + $tolerance} {
      lappend bad "[$buffer getName] of $name lies outside the strip"
    } elseif {$offset > $near} {
      lappend bad [format "%s of %s lies %.2f um from its port" [$buffer getName] $name $offset]
    }
    dict set strip_buffers [$buffer getName] 1
  }
  report_item port_buffers [expr {$port_count > 0 && [llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] of $port_count lane and transmit ports: [list_some $bad]" : [format "%d lane and transmit ports each meet one buffer in the strip, at most %.2f um from the port (%.1f)" $port_count $worst $near]}]

  # strip contents
  set intruders [list]
  foreach inst $cells {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [microns [$box yMax]] > $strip_y1 + $tolerance || [dict exists $strip_buffers [$inst getName]] ||
        [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    foreach entry $partitions {
      if {[microns [$box xMax]] > [lindex $entry 0] && [microns [$box xMin]] < [lindex $entry 1]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  report_item strip_cells [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] other cells under the partitions: [list_some $intruders]" : "only port buffers and taps under the partitions"}]
}

# macro orientation
set turned [list]
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
if {[llength $macros]} {
  report_item macro_orientation [expr {[llength $turned] == 0}] \
    [expr {[llength $turned] ? "not R0 or MY: [join $turned {, }]" : "[llength $macros] macros in R0 or MY"}]
} else {
  puts "note macro_orientation: $design holds no macro"
}

# routing layers
set top_name [expr {$design eq "pob_link" ? "M6" : "M7"}]
set top_level [[$tech findLayer $top_name] getRoutingLevel]
set setting [$block getMaxRoutingLayer]
report_item routing_setting [expr {$setting > 0 && $setting <= $top_level}] \
  [expr {$setting > 0 ? "signal routing up to [[$tech findRoutingLayer $setting] getName] (at most $top_name)" : "the flow sets no routing layers (set_routing_layers)"}]
set clock_setting [$block getMaxLayerForClock]
report_item clock_routing_setting [expr {$clock_setting > 0 && $clock_setting <= $top_level}] \
  [expr {$clock_setting > 0 ? "clock routing up to [[$tech findRoutingLayer $clock_setting] getName] (at most $top_name)" : "the flow sets no clock routing layers"}]
set high [list]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$net getName] strap on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found 0
    while {!$found && [$paths getNextPath $path]} {
      while {!$found && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          lappend high "[$net getName] wire on [[$shape getTechLayer] getName]"
          set found 1
        }
      }
    }
  }
}
report_item routing_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "above $top_name: [list_some $high]" : "pins, straps and wires at or below $top_name"}]

# scan flip-flops
proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

# The port that drives a net, through buffers alone, or an empty name.
# The search goes 64 buffers deep, because repair_design strings the static scan_en net through
# some 30 buffers to the far lanes.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set plain [list]
set scan_flops [list]
set loose_enables [list]
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
  if {[is_scan_flop $master] || [string match ICG* $name]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
      lappend loose_enables [$inst getName]
    }
  }
  if {[is_scan_flop $master]} {
    lappend scan_flops $inst
  }
}
report_item scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  [expr {[llength $plain] ? "[llength $plain] plain flip-flops: [list_some $plain]" : "[llength $scan_flops] scan flip-flops and no plain one"}]
report_item scan_enable [expr {[llength $loose_enables] == 0}] \
  [expr {[llength $loose_enables] ? "SE not on scan_en: [list_some $loose_enables]" : "every scan flip-flop and clock gate takes SE from scan_en"}]

# chains
proc drives_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The scan inputs and scan outputs that a net reaches through buffers, inverters and lockup latches,
# each with the number of latches passed.
proc chain_next {net} {
  set found [list]
  set waiting [list [list $net 0]]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net latches
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $latches]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst $latches]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block "[$inst getName]/$pin" $latches]
      } elseif {[regexp {^(BUF|INV|HB|DLL)} [$master getName]]} {
        set passed [expr {$latches + [string match DLL* [$master getName]]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [list [$output getNet] $passed]
          }
        }
      }
    }
  }
  return $found
}

# The clock ports that reach a register's clock pin, without the scan clock and test pins.
proc clock_roots {inst} {
  set roots [dict create]
  set waiting [list [[$inst findITerm CLK] getNet]]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ni {scan_clk test_mode scan_en}} {
        dict set roots [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        # A clock gate passes its clock pin only, since its enable is data.
        if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend waiting [$input getNet]
      }
    }
  }
  return [lsort [dict keys $roots]]
}

# True of a register whose D is driven, through buffers and inverters alone, by a register of other clocks.
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return [expr {[clock_roots $driver] ne [clock_roots $inst]}]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set stitched [list]
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL" && ![drives_tie $net]} {
    lappend stitched $inst
  }
}
if {![llength $stitched]} {
  puts "note chains: not stitched yet, SI is tied on all [llength $scan_flops] scan flip-flops"
} else {
  set chain_count [expr {$design eq "pob_link" ? 4 : 20}]
  set on_chain [dict create]
  set lengths [list]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      report_item chain_$chain 0 "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set fault ""
    while {$fault eq ""} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        set fault "[llength $next] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      lassign [lindex $next 0] kind what latches
      # A chain passes between clock trees through exactly one lockup latch, and stays on a tree without one.
      if {$kind eq "flop" && $last ne ""} {
        set change [expr {[clock_roots $last] ne [clock_roots $what]}]
        if {$latches != $change} {
          set fault "[$last getName] to [$what getName]: $latches lockup latches where the clock tree [expr {$change ? {changes} : {stays}}]"
          break
        }
      }
      if {$kind eq "port"} {
        if {$what ne "scan_out\[$chain\]"} {
          set fault "ends at $what"
        }
        break
      }
      if {$kind eq "block"} {
        # A partition's chain passes through its own pins, checked at its own level.
        set link [string range [lindex [split $what /] 0] end end]
        set pin [lindex [split $what /] 1]
        set inner [string range $pin 8 end-1]
        if {$chain != 4 * $link + 4 + $inner} {
          set fault "enters u_link$link/$pin"
          break
        }
        set out [[[$block findInst u_link$link] findITerm "scan_out\[$inner\]"] getNet]
        set ports [lmap found [chain_next $out] {lindex $found 1}]
        if {$ports ne [list "scan_out\[$chain\]"]} {
          set fault "u_link$link/scan_out\[$inner\] reaches [join $ports { }]"
        }
        break
      }
      if {[dict exists $on_chain [$what getName]]} {
        set fault "[$what getName] is on two chains"
        break
      }
      dict set on_chain [$what getName] $chain
      set last $what
      incr length
      set net [[$what findITerm QN] getNet]
      if {$net eq "NULL"} {
        set fault "[$what getName] drives nothing"
      }
    }
    if {$fault eq "" && $last ne "" && [first_sync_stage $last]} {
      set fault "ends on [$last getName], a synchronizer's first stage"
    }
    lappend lengths $length
    report_item chain_$chain [expr {$fault eq ""}] [expr {$fault eq "" ? "$length scan flip-flops" : $fault}]
  }
  set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
  report_item chain_cover [expr {$missed == 0}] "[dict size $on_chain] of [llength $scan_flops] scan flip-flops on the chains"
}

# summary
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures of $checked items failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $checked items"
exit 0
