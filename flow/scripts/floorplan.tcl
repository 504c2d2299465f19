# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Spread pins evenly along a die edge between x0 and x1, on track, cycling through the layers.
proc spread_pins {names edge x0 x1 layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? [ord::dbu_to_microns [$die yMin]] : [ord::dbu_to_microns [$die yMax]]}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [snap_to_track $layer [expr {$x0 + ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc snap_to_track {layer x} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

proc port_names {pattern} {
  set names [list]
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc instances_of {master_name} {
  set names [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Block the free sites of every row that meets a region, around the cells already placed there, since
# a hard blockage over a fixed tap or port buffer fails the legality check after placement.
proc block_free_sites {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set x0 [ord::microns_to_dbu $x0]
  set y0 [ord::microns_to_dbu $y0]
  set x1 [ord::microns_to_dbu $x1]
  set y1 [ord::microns_to_dbu $y1]
  set fixed [list]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box xMax] > $x0 && [$box xMin] < $x1 &&
        [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend fixed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set fixed [lsort -integer -index 0 $fixed]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set x [expr {max($x0, [$box xMin])}]
    set end [expr {min($x1, [$box xMax])}]
    foreach cell $fixed {
      lassign $cell cell_x0 cell_x1 cell_y0 cell_y1
      if {$cell_y1 <= [$box yMin] || $cell_y0 >= [$box yMax] || $cell_x1 <= $x || $cell_x0 >= $end} {
        continue
      }
      if {$cell_x0 > $x} {
        odb::dbBlockage_create $block $x [$box yMin] $cell_x0 [$box yMax]
        incr count
      }
      set x $cell_x1
    }
    if {$x < $end} {
      odb::dbBlockage_create $block $x [$box yMin] $end [$box yMax]
      incr count
    }
  }
  return $count
}

# read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach view $macro_views {
  read_lef $platform/lef/$view.lef
}
foreach view $block_views {
  read_lef $view.lef
}
read_verilog $build/synth.v
link_design $design
read_constraints
check_constraints

# Count the area as it will be after the scan swap, since the outline must hold scan flip-flops.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized cells: %d instances, %d flip-flops, %.1f um2 at scan, %.1f um2 of macros" \
  [llength [$block getInsts]] $flop_count $cell_area $macro_area]

# Count cells and flip-flops per unit, by the first two levels of the instance name.
file mkdir $build/reports
set units [dict create]
foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  set twin [scan_twin [[$inst getMaster] getName]]
  foreach depth {1 2} {
    if {[llength $path] <= $depth} {
      set unit [expr {$depth == 1 ? "(top level)" : ""}]
    } else {
      set unit [join [lrange $path 0 [expr {$depth - 1}]] /]
    }
    if {$unit eq ""} {
      continue
    }
    dict incr units "$unit cells"
    if {$twin ne ""} {
      dict incr units "$unit flops"
    }
  }
}
set report [open $build/reports/units.rpt w]
puts $report [format "%-48s %8s %8s" unit cells flops]
foreach key [lsort -dictionary [dict keys $units "* cells"]] {
  set unit [string range $key 0 end-6]
  set flops [expr {[dict exists $units "$unit flops"] ? [dict get $units "$unit flops"] : 0}]
  puts $report [format "%-48s %8d %8d" $unit [dict get $units $key] $flops]
}
puts $report [format "%-48s %8d %8d" total [llength [$block getInsts]] $flop_count]
close $report
puts [exec cat $build/reports/units.rpt]

set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

if {$design eq "pob_link"} {

  # draw the outline
  # The core holds the scan area plus 10% growth at 58%, drawn 84 wide by 106 tall.
  set core_area [expr {$cell_area * 1.10 / 0.58}]
  set core_width [snap_up [expr {sqrt($core_area * 84.0 / 106.0)}] [expr {20 * $site_width}]]
  set core_height [snap_up [expr {$core_area / $core_width}] [expr {4 * $row_height}]]
  set margin 1.08
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
    $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]

  # place lane pins
  # Each lane sits in its own quarter of the south edge with its clock pin at the centre.
  set quarter [expr {$die_width / 4.0}]
  for {set lane 0} {$lane < 4} {incr lane} {
    set data [port_names rx_data_${lane}*]
    set half [expr {[llength $data] / 2}]
    set group [concat [lrange $data 0 [expr {$half - 1}]] [port_names rx_ctrl_${lane}] \
      [port_names rx_clk_${lane}] [port_names rx_rst_${lane}] [lrange $data $half end]]
    set centre [expr {($lane + 0.5) * $quarter}]
    spread_pins $group south [expr {$centre - 0.3 * $quarter}] [expr {$centre + 0.3 * $quarter}] M3
  }

  # place transmit pins
  # Transmit pins share the middle half of the south edge on M5, above the lane pins on M3.
  set data [port_names tx_data*]
  set half [expr {[llength $data] / 2}]
  set group [concat [lrange $data 0 [expr {$half - 1}]] [port_names tx_valid] [port_names tx_head] \
    [port_names tx_clk] [port_names tx_rst] [lrange $data $half end]]
  spread_pins $group south [expr {0.25 * $die_width}] [expr {0.75 * $die_width}] M5

  # place core pins
  set group [concat [port_names rdc_*] [port_names cpl_*] [port_names sts_*] \
    [port_names core_rst] [port_names core_clk] [port_names cfg_*] \
    [port_names scan_*] [port_names test_mode] [port_names iss_hdr*] [port_names iss_data*]]
  spread_pins $group north [expr {0.04 * $die_width}] [expr {0.96 * $die_width}] {M3 M5}

} else {

  # measure the partition
  set link_master [$db findMaster pob_link]
  set link_width [ord::dbu_to_microns [$link_master getWidth]]
  set link_height [ord::dbu_to_microns [$link_master getHeight]]
  # Partitions stand on a 1.728 um grid in x, the least common multiple of the site and of the M3, M5
  # and M7 pitches, so that their pins meet the top's vertical tracks as they meet their own. Off that
  # grid the router found no access point for cfg_enable on three of four partitions (DRT-0073). The
  # core's west margin is one grid step, so that the first partition still stands flush with the core's
  # edge. The south margin stays on the row grid.
  set link_grid 1.728
  set margin $link_grid
  set margin_y 1.08
  set link_pitch [snap_down [expr {$link_width + 12.0}] $link_grid]
  set channel [expr {$link_pitch - $link_width}]
  set core_width [snap_up [expr {4 * $link_width + 3 * $channel}] $site_width]

  # draw the outline
  # The band above the partitions holds the centre SRAM stack, hold queue under fence bank, with a
  # 15 um strip under the north edge for the port registers. The SRAMs stand 16.2 um above the
  # partitions, because the issue bus runs from the centre to all four partitions' north pins under
  # them. With 10.8 um there, its wires and the partition buses ran out of horizontal tracks and
  # about 340 nets went north round the stacks at global route (top-r8).
  set fence_master [$db findMaster fakeram7_256x34]
  set hold_master [$db findMaster fakeregfile_128x64]
  set sram_gap 4.0
  set port_strip 15.0
  set band_gap 16.2
  set band [expr {[ord::dbu_to_microns [$hold_master getHeight]] + $sram_gap + \
    [ord::dbu_to_microns [$fence_master getHeight]] + $sram_gap + $port_strip}]
  # Four rows under the partitions hold one buffer for every lane and transmit port. The top row is cut
  # at the taps, so the top's rails keep a row's height clear of the partitions' own boundary.
  set strip_rows 4
  set strip [expr {$strip_rows * $row_height}]
  set core_height [snap_up [expr {max($core_width / 2.0 - 2 * $margin_y, $strip + $link_height + $band_gap + $band)}] \
    [expr {4 * $row_height}]]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

  # place partitions
  # Partitions stand on the port-buffer strip, at most 12 um apart, and are never mirrored.
  set link_y [expr {$margin_y + $strip}]
  for {set link 0} {$link < 4} {incr link} {
    set x [expr {$margin + $link * $link_pitch}]
    place_macro -macro_name u_link$link -location [list $x $link_y] -orientation R0 -exact
  }
  puts [format "partitions: %.3f um apart from x = %.3f um, channels %.3f um, on a %.3f um strip" \
    $link_pitch $margin $channel $strip]
  set band_bottom [expr {$link_y + $link_height + $band_gap}]

  # place trackers
  # Each tracker sits above its partition, on the side away from the centre, pins facing inward. It
  # stands on the centre column's 2.16 um grid in y, so that its M4 pins lie on M4 tracks. At 1.08 um
  # off that grid every pin lay halfway between two tracks, and the router found no path to ten
  # pins of the two mirrored trackers (DRT-0255, run rel5-top).
  set trackers [instances_of fakeram7_256x32]
  if {[llength $trackers] != 4} {
    stage_fail "expected four write trackers, found [llength $trackers]"
  }
  set sram_width [ord::dbu_to_microns [[$db findMaster fakeram7_256x32] getWidth]]
  set tracker_bottom [snap_up $band_bottom 2.16]
  for {set link 0} {$link < 4} {incr link} {
    set tracker [lindex $trackers $link]
    set left [expr {$margin + $link * $link_pitch}]
    if {$link < 2} {
      place_macro -macro_name $tracker -location [list [expr {$left + 4.0}] $tracker_bottom] -orientation MY -exact
    } else {
      set x [expr {$left + $link_width - 4.0 - $sram_width}]
      place_macro -macro_name $tracker -location [list $x $tracker_bottom] -orientation R0 -exact
    }
  }

  # place centre column
  # Fence banks and hold-queue halves stand in two columns over the channel between
  # partitions 1 and 2, the left column mirrored so that every pin faces the centre logic. The
  # columns stand 40 um apart: at 24 um the router found no path out of the even fence bank's pin
  # edge (DRT-0255, run top-r4). Each bank stands on the partitions' 1.728 um grid in x and on a
  # 2.16 um grid in y, which meets the rows and the M4 pitch.
  set centre [expr {$die_width / 2.0}]
  set gap 40.0
  set fence_banks [instances_of fakeram7_256x34]
  set hold_halves [instances_of fakeregfile_128x64]
  set fence_even [lsearch -inline -glob $fence_banks *even*]
  set fence_odd [lsearch -inline -glob $fence_banks *odd*]
  set hold_low [lsearch -inline -glob $hold_halves *low*]
  set hold_high [lsearch -inline -glob $hold_halves *high*]
  if {[llength $fence_banks] != 2 || [llength $hold_halves] != 2 ||
      "" in [list $fence_even $fence_odd $hold_low $hold_high]} {
    stage_fail "expected fence banks even and odd and hold-queue halves low and high"
  }
  set fence_width [ord::dbu_to_microns [$fence_master getWidth]]
  set hold_width [ord::dbu_to_microns [$hold_master getWidth]]
  set row_grid 2.16
  set hold_bottom [snap_up $band_bottom $row_grid]
  set fence_bottom [snap_up [expr {$hold_bottom + [ord::dbu_to_microns [$hold_master getHeight]] + $sram_gap}] $row_grid]
  set right_x [snap_up [expr {$centre + $gap / 2}] $link_grid]
  set hold_left_x [snap_down [expr {$centre - $gap / 2 - $hold_width}] $link_grid]
  set fence_left_x [snap_down [expr {$centre - $gap / 2 - $fence_width}] $link_grid]
  place_macro -macro_name $hold_low -orientation MY -exact -location [list $hold_left_x $hold_bottom]
  place_macro -macro_name $hold_high -orientation R0 -exact -location [list $right_x $hold_bottom]
  place_macro -macro_name $fence_even -orientation MY -exact -location [list $fence_left_x $fence_bottom]
  place_macro -macro_name $fence_odd -orientation R0 -exact -location [list $right_x $fence_bottom]

  # place link pins
  # Each lane and transmit pin of a link lies on the south edge straight under its partition pin.
  set die_bottom 0.0
  for {set link 0} {$link < 4} {incr link} {
    set inst [$block findInst u_link$link]
    set origin_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    foreach port [port_names link${link}_*] {
      set net [$block findNet $port]
      if {$net eq "NULL"} {
        stage_fail "no net on port $port"
      }
      set placed 0
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            set x [expr {$origin_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set layer [[$box getTechLayer] getName]
            place_pin -pin_name $port -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
            set placed 1
            break
          }
          break
        }
      }
      if {!$placed} {
        stage_fail "port $port does not reach u_link$link"
      }
    }
  }

  # place fabric and register pins
  set group [concat [port_names fab_rsp_*] [port_names reg_*] [port_names core_rst] [port_names core_clk] \
    [port_names scan_*] [port_names test_mode] [port_names fab_req_*]]
  spread_pins $group north [expr {$centre - 0.3 * $die_width}] [expr {$centre + 0.3 * $die_width}] {M3 M5}

  # block M7 stripes
  # The first third of every 9.6 um of M7, counted from the core's edge as the M7 straps are, is
  # blocked across the outline and kept for the die's fabric buses.
  set m7 [[ord::get_db_tech] findLayer M7]
  set pitch 9.6
  set width [expr {$pitch / 3.0}]
  set dbu [$block getDbUnitsPerMicron]
  for {set x [expr {$margin - $pitch}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    set x0 [expr {max(0, round($x * $dbu))}]
    set x1 [expr {min(round($die_width * $dbu), round(($x + $width) * $dbu))}]
    if {$x1 > $x0} {
      odb::dbObstruction_create $block $m7 $x0 0 $x1 [expr {round($die_height * $dbu)}]
    }
  }
}

# check pins
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    stage_fail "pin [$bterm getName] is not placed"
  }
}

# split tie cells
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_${primary_tag}/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_${primary_tag}/H]

# Unplace the tie cells, which repair_tie_fanout drops onto their load pins, inside macros too.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# insert taps
# The top cuts rows one row deep above and below its macros, so that the port-buffer strip keeps
# three rows under the partitions, and blocks the rest of the 2 um keep-out for placement instead.
set halo_y [expr {$design eq "pob_top" ? $row_height : 2}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_${primary_tag} \
  -endcap_master TAPCELL_ASAP7_75t_${primary_tag} -halo_width_x 2 -halo_width_y $halo_y

if {$design eq "pob_top"} {

  # list the keep-outs
  # Cells stay 2 um off the macro edges, except on the partitions' south side, where the strip is.
  set keepout 2.0
  set regions [list]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $keepout)}]
    set x1 [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $keepout)}]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    lappend regions [list $x0 $y1 $x1 [expr {$y1 + $keepout}]]
    if {[[$inst getMaster] getName] eq "pob_link"} {
      lappend regions [list [ord::dbu_to_microns [$box xMin]] $margin_y [ord::dbu_to_microns [$box xMax]] $link_y]
    } else {
      lappend regions [list $x0 [expr {$y0 - $keepout}] $x1 $y0]
    }
  }

  # list the free sites of the strip
  # Each strip row is a list of free flags per site, with the taps and end caps already marked.
  set strip_rows_free [list]
  foreach row [$block getRows] {
    set row_y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
    if {$row_y < $margin_y - 1e-6 || $row_y > $link_y - $row_height + 1e-6} {
      continue
    }
    set box [$row getBBox]
    set row_x0 [ord::dbu_to_microns [$box xMin]]
    set free [lrepeat [$row getSiteCount] 1]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {![$inst isPlaced] || [$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin] ||
          [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} {
        continue
      }
      set first [expr {max(0, int(round(([ord::dbu_to_microns [$cell xMin]] - $row_x0) / $site_width)))}]
      set last [expr {min([$row getSiteCount], int(round(([ord::dbu_to_microns [$cell xMax]] - $row_x0) / $site_width)))}]
      for {set site $first} {$site < $last} {incr site} {
        lset free $site 0
      }
    }
    lappend strip_rows_free [list $row $row_x0 $free]
  }
  puts "port-buffer strip: [llength $strip_rows_free] rows from y = $margin_y um"
  if {[llength $strip_rows_free] == 0} {
    stage_fail "the port-buffer strip has no rows"
  }

  # buffer lane and transmit ports
  # Clock ports get the smallest of the clock tree's buffers, the same cell as the data ports, so that
  # the lane data and its clock keep the delay they had at the pin. Each buffer goes to the free
  # sites nearest its port, in whichever strip row is closest, and stays fixed from here on.
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_${primary_tag}]
  set buffer_sites [expr {int(round([ord::dbu_to_microns [$buffer_master getWidth]] / $site_width))}]
  set worst_offset 0.0
  set buffer_count 0
  foreach port [lsort -dictionary [concat [port_names link*_rx_*] [port_names link*_tx_*]]] {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set partition_pin ""
    foreach iterm [$port_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition_pin $iterm
      }
    }
    if {$partition_pin eq "" || [llength [$port_net getITerms]] != 1} {
      stage_fail "port $port does not meet a partition pin alone"
    }
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $buffer_master port_${name}_buffer]
    set inner_net [odb::dbNet_create $block port_${name}_inner]
    $partition_pin disconnect
    $partition_pin connect $inner_net
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $port_net
    }
    $port_net setDoNotTouch 1

    set port_x [ord::dbu_to_microns [lindex [$bterm getFirstPinLocation] 1]]
    set best ""
    for {set index 0} {$index < [llength $strip_rows_free]} {incr index} {
      lassign [lindex $strip_rows_free $index] row row_x0 free
      set target [expr {int(round(($port_x - $row_x0) / $site_width - $buffer_sites / 2.0))}]
      for {set step 0} {$step < 400} {incr step} {
        set site [expr {$target + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        if {$site < 0 || $site + $buffer_sites > [llength $free]} {
          continue
        }
        if {[lsearch -exact [lrange $free $site [expr {$site + $buffer_sites - 1}]] 0] < 0} {
          break
        }
      }
      if {$step < 400 && ($best eq "" || abs($site - $target) < [lindex $best 2])} {
        set best [list $index $site [expr {abs($site - $target)}]]
      }
    }
    if {$best eq ""} {
      stage_fail "no room in the strip for the buffer of $port"
    }
    lassign $best index site
    lassign [lindex $strip_rows_free $index] row row_x0 free
    lset strip_rows_free $index 2 {}
    for {set i $site} {$i < $site + $buffer_sites} {incr i} {
      lset free $i 0
    }
    lset strip_rows_free $index [list $row $row_x0 $free]
    set x [expr {$row_x0 + $site * $site_width}]
    $buffer setOrient [$row getOrient]
    $buffer setLocation [ord::microns_to_dbu $x] [lindex [$row getOrigin] 1]
    $buffer setPlacementStatus FIRM
    set offset [expr {abs($x + $buffer_sites * $site_width / 2.0 - $port_x)}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    incr buffer_count
  }
  puts [format "port buffers: %d placed in the strip, at most %.3f um from their ports" $buffer_count $worst_offset]

  # block the keep-outs and the strip
  set blockages 0
  foreach region $regions {
    incr blockages [block_free_sites {*}$region]
  }
  puts "keep-outs: $blockages placement blockages over the free sites of the strip and of the macro edges"
}

# check macros
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    stage_fail "macro [$inst getName] has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      stage_fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
}
puts "macros: [llength $macros] placed legally"

# store the routing layers of the level
set top_layer [expr {$design eq "pob_link" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

write_db $build/floorplan.odb
puts "floorplan: wrote $build/floorplan.odb"
