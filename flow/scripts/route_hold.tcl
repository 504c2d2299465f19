# Hold repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# The stage keeps the test pins free, as the flow's other stages do, so that the scan inputs and the
# chains are repaired against scan_clk in the same pass as the functional paths.
# The setup ECO runs this stage again on its own result (setup_eco.tcl).
set eco_input [expr {[info exists ::eco_input] ? $::eco_input : "routed"}]
set eco_output [expr {[info exists ::eco_output] ? $::eco_output : "eco"}]
set closing [expr {$eco_output eq "close_eco"}]
read_db $build/$eco_input.odb
source [file join [file dirname [info script]] threshold_swap.tcl]
read_threshold_lefs
set ::clock_tree_built 1
read_constraints
# The closing ECO (close_eco.tcl) reads the shift-mode SDC and frees scan_en in it, so that the D pins of
# the scan flip-flops and the registers behind clock gates are timed under scan_clk as well; with scan_en
# held, the timer drops both (shift_hold.tcl).
if {$closing} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
free_test_muxes
apply_dont_use
set_parasitics
set block [ord::get_db_block]
set reports $build/reports

# read extracted parasitics
read_spef $build/$eco_input.spef
report_stage "routed, extracted"

# note each cell's master and each net's pins and their cells' masters
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_pins]

# repair setup and hold
# The routed wires read a few ps slower than the estimates of global route, so setup is repaired again
# with a margin of 5 ps. Wider setup margins (10 and 25 ps, and 10 ps kept by the hold repair) left the
# partition 2.9 ps short in the final extraction instead of 4.2 ps over, because routing the touched
# nets again moved the paths from the iss inputs into the transmit rows' gate enables (runs/so-link-4.rst).
# The hold margin of 6 ps covers the difference that flat timing across the hierarchy shows against the
# partition timed alone.
# The top repairs setup only in its setup ECO, the second run of this stage. It gets its only slew and
# load repair after the tree here instead: without it 1,471 pins broke the slew limit and 62 the load
# limit in sign-off (so-top-1).
global_route -start_incremental

# repair, routing a net again where its stored global route misses pins
# The incremental router takes each net's route from the guides that the detailed router saved, and for
# some nets those reach only part of the pins: in release-5 the top's setup ECO stopped on RSZ-0074 at a
# placement buffer's net whose route reached 1 of its 43 pins, and again at a net to a clock gate's enable
# (1 of 2). Neither keeping such a net out of the repair nor repairing without buffering got past it
# (top-k1 to top-k3). Such a net is marked for the incremental router by reconnecting one of its pins,
# routed again globally with the nets changed so far, and the repair starts again; on release-5's routed
# top this took two restarts (top-k4). The repair's own figures there (-67.1 to -3.4 ps) were not real:
# the extraction of the result read -38.5 ps, since the resizer times the nets it changes without wires.
proc repair_rerouting {command} {
  set block [ord::get_db_block]
  for {set restart 0} {1} {incr restart} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $log match name]} {
      error $message
    }
    set net [$block findNet $name]
    if {$restart >= 20 || $net eq "NULL"} {
      error "repair stopped on RSZ-0074 at net $name after $restart restarts: $message"
    }
    puts "route hold: the global route of $name misses pins, routing it again"
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
  }
}

# The closing ECO repairs neither setup nor the threshold: its mode's clock runs at 10 ns.
if {!$closing} {
  if {$design eq "pob_link" || $eco_input ne "routed"} {
    repair_rerouting {repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 4}
  }

  # swap threshold on what the setup ECO's repair left
  # Flat timing across the hierarchy read the top's retire loop 9 ps worse than this stage (-12.5 against
  # -3.5 ps in top-r10), so the swap keeps 15 ps where the repair keeps 5.
  if {$eco_input ne "routed"} {
    swap_threshold 15.0 28.0 0
    report_stage "threshold swap"
  }
  # The setup ECO leaves slew alone: on the routed repair's result, repair_design stopped on RSZ-0074
  # at a net whose stored guides reach one of its two pins (top-r8).
  if {$design eq "pob_top" && $eco_input eq "routed"} {
    repair_rerouting {repair_design -slew_margin 5 -cap_margin 5}
  }
}

# size up drivers of slow routed nets
# repair_design judges the nets it changes on its own wire estimate, which this session lacks
# (EST-0027), so it passed over drivers whose slew comes from long routed wires: on top-r11 twelve
# driver pins kept their masters from global route to the end and read up to 335.6 ps against the
# 320 ps limit. The drivers of cell pins over 90% of the limit are sized up here on the extracted
# wires instead, trying the stronger cells of the same function from the smallest up, first of the
# driver's own threshold and then of the faster ones.
# A driver that no cell brings to the target gets the smallest one within the limit. The design-wide
# limit that finds the pins is lifted again afterwards, since the partitions' and the SRAMs' pins
# carry no limit of their own.
# Drivers whose load comes within 5% of their cell's max_capacitance are sized up too, and no cell is
# taken whose limit its load would come that close to. OpenSTA's count and list of capacitance
# violators stay empty here while its verbose report shows the worst pin over: in release-2 an
# AOI21x1 drove 23.18 fF against 23.04 fF, which sign-off failed and no stage saw. The limits are
# read from the Liberty files themselves, since OpenSTA gives no Tcl property for them.
proc read_load_limits {} {
  set limits [dict create]
  foreach corner $::corners {
    set tag [dict get $::corner_tags $corner]
    foreach vt $::vt_list {
      foreach file [glob $::lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
        set cell ""
        foreach line [split [exec zcat -f $file | grep -E {^\s*cell \(|max_capacitance}] "\n"] {
          if {[regexp {cell \((\S+)\)} $line match name]} {
            set cell $name
          } elseif {$cell ne "" && [regexp {max_capacitance\s*:\s*([\d.]+)} $line match value]} {
            if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} {
              dict set limits $cell $value
            }
          }
        }
      }
    }
  }
  return $limits
}

# the worst load of each standard-cell output pin over the loaded corners, in fF
# A driver buffered in this session is left out, because its net keeps its extracted wire until it is
# routed again: in release-3 the routed repair's second round buffered the same driver a second time.
proc driver_loads {limits} {
  set loads [dict create]
  set scenes [lmap corner $::corners {sta::find_scene $corner}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [get_nets -quiet [[$iterm getNet] getName]]
      if {$net eq "" || [info exists ::buffered_loads($name)]} {
        continue
      }
      set load [tcl::mathfunc::max {*}[lmap scene $scenes {$net capacitance $scene max}]]
      dict set loads $name [expr {1e15 * $load}]
    }
  }
  return $loads
}

# Moves every load of a driver's net onto a new net behind one buffer placed at the driver, so that
# the driver sees only the buffer's input.
proc buffer_load {driver_name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $driver_name]]
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_tag]
  set name load_buffer_${::eco_input}_[incr ::load_buffers]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set load_net [odb::dbNet_create $block ${name}_net]
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $load_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  puts "route hold: $driver_name drives its loads through $name"
}

proc size_slow_drivers {target limit} {
  set load_margin 0.95
  if {![info exists ::load_limits]} {
    set ::load_limits [read_load_limits]
  }
  set loads [driver_loads $::load_limits]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set report [sta::redirect_string_end]
  set_max_transition 100000 [current_design]

  # group the slow cell pins by driver
  set drivers [dict create]
  foreach {match name} [regexp -all -line -inline {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set pin [get_pins $name]
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_property $driver clocks]]} {
      continue
    }
    dict lappend drivers [get_full_name $driver] $pin
  }

  # add the drivers near their load limit
  set loaded 0
  dict for {name load} $loads {
    set master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    if {$load <= $load_margin * [dict get $::load_limits $master]} {
      continue
    }
    incr loaded
    set driver [get_pins $name]
    if {[llength [get_property $driver clocks]] || [dict exists $drivers $name]} {
      continue
    }
    set sinks [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    dict set drivers $name [lmap pin $sinks {get_full_name $pin}]
  }
  puts "route hold: $loaded driver pins within [expr {round(100 * (1 - $load_margin))}]% of their load limit"

  # try stronger cells of the same family
  set sized 0
  set buffered 0
  set left 0
  dict for {name pins} $drivers {
    set driver [get_pins $name]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(\w+?)x\d+f?_ASAP7_75t_(\w+)$} $master match family tag]} {
      incr left
      continue
    }
    set master_area [get_property [lindex [get_lib_cells */$master] 0] area]
    set candidates [list]
    foreach vt $::vt_list {
      set vt_tag [dict get $::vt_tags $vt]
      set cells [dict create]
      foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt_tag] {
        set cell_name [get_name $cell]
        set usable 1
        foreach pattern $::dont_use_patterns {
          if {[string match $pattern $cell_name]} {
            set usable 0
          }
        }
        set area [get_property $cell area]
        if {$usable && ($area > $master_area || ($vt_tag ne $tag && $area == $master_area))} {
          dict set cells $cell_name $area
        }
      }
      lappend candidates {*}[dict keys [lsort -real -stride 2 -index 1 $cells]]
    }
    set pins [concat [list $driver] $pins]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set best $master
    set first_legal ""
    set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0.0}]
    foreach cell_name $candidates {
      if {[dict exists $::load_limits $cell_name] && $load > $load_margin * [dict get $::load_limits $cell_name]} {
        continue
      }
      if {[catch {replace_cell [get_full_name $inst] $cell_name}]} {
        continue
      }
      set trial [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      if {$trial < $slew} {
        set slew $trial
        set best $cell_name
      }
      if {$trial <= $target} {
        break
      }
      if {$first_legal eq "" && $trial <= $limit} {
        set first_legal [list $cell_name $trial]
      }
    }

    # take the smallest cell within the limit where none reaches the target
    if {$slew > $target && $first_legal ne ""} {
      lassign $first_legal best slew
    }
    replace_cell [get_full_name $inst] $best
    if {$best ne $master} {
      incr sized
      puts [format "route hold: %s %s to %s, slew %.1f ps" [get_full_name $inst] $master $best $slew]
    }

    # buffer the load where no cell of the family can drive it
    if {[dict exists $::load_limits $best] && $load > $load_margin * [dict get $::load_limits $best]} {
      buffer_load $name
      set ::buffered_loads($name) 1
      incr buffered
    }
    if {$slew > $target} {
      incr left
    }
  }
  puts "route hold: $sized of [dict size $drivers] drivers sized up for slew and load, $buffered buffered, $left still over $target ps"

  # count the loads still near their limit
  set loaded 0
  dict for {name load} [driver_loads $::load_limits] {
    set master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    if {$load > $load_margin * [dict get $::load_limits $master]} {
      incr loaded
    }
  }
  puts "route hold: $loaded driver pins still within [expr {round(100 * (1 - $load_margin))}]% of their load limit, [array size ::buffered_loads] buffered in this session"
}
if {$design eq "pob_top"} {
  size_slow_drivers 288 320
}
# buffer long nets
# Some nets that placement buffered came out of routing two or three times as long as placed, much
# of it on M2 and M3: in top-r12 four nets of 224 to 315 um routed wire, each driven by a BUFx24 in
# SLVT, reached their far loads at up to 399.6 ps against the 320 ps limit. No driver mends the wire's
# own slew, so the closing ECO splits such nets. The loads of a slow net that lie more than REACH um
# from its driver are grouped, each group within REACH of its first member, and each group gets a
# chain of buffers on the straight line from the driver to its centre, one every REACH um at most.
# The legalizer then sets each new buffer on the nearest free site. The changed nets have no
# extracted wires in this session, so the final extraction judges the result.
proc buffer_long_nets {target reach} {
  set block [ord::get_db_block]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set report [sta::redirect_string_end]
  set_max_transition 100000 [current_design]

  # group the slow cell pins by net
  # Only standard-cell pins count, as in size_slow_drivers: the partitions' and the SRAMs' pins carry
  # no limit of their own, and with the design-wide target 869 groups of loads, most of them partition
  # pins, were found on top-r12 in a stopped run, where 15 drivers of cell pins were over it.
  set nets [dict create]
  foreach {match name} [regexp -all -line -inline {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_property $driver clocks]]} {
      continue
    }
    set sta_net [get_nets -of_objects $pin]
    dict set nets [get_full_name $sta_net] $sta_net
  }

  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::primary_tag]
  set reach_dbu [ord::microns_to_dbu $reach]
  set pass [expr {round($reach)}]
  set index 0
  set added 0
  dict for {net_name sta_net} $nets {
    set net [sta::sta_to_db_net $sta_net]
    set driver "NULL"
    set loads [list]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        lassign $point x0 y0
      } else {
        lappend loads [concat $point [list $iterm]]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }

    # group the far loads, farthest first
    set far [list]
    foreach load $loads {
      lassign $load x y iterm
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $reach_dbu} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set groups [list]
    foreach load [lsort -integer -decreasing -index 0 $far] {
      lassign $load distance x y iterm
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex [lindex $groups $g] 0] gx gy
        if {abs($x - $gx) + abs($y - $gy) <= $reach_dbu} {
          lset groups $g [concat [lindex $groups $g] [list [list $x $y $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y $iterm]]
      }
    }
    # split a slow net whose loads all lie near its driver
    # In release-7 a BUFx24 in SLVT drove 91 loads within 25 um (net9676) and reached 341.6 ps at FF
    # against 320 ps, with no load far enough to group and no larger driver to take. Its loads are cut
    # into columns of at most FANOUT by x, and each column gets a buffer at its centre.
    set fanout 24
    if {![llength $groups] && [llength $loads] > $fanout} {
      set columns [expr {int(ceil([llength $loads] / double($fanout)))}]
      set size [expr {int(ceil([llength $loads] / double($columns)))}]
      set ordered [lsort -integer -index 0 $loads]
      for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        lappend groups [lrange $ordered $first [expr {$first + $size - 1}]]
      }
    }
    if {![llength $groups]} {
      puts "route hold: $net_name has no load beyond $reach um of its driver, left to sizing"
      continue
    }

    # chain buffers towards each group
    foreach group $groups {
      set cx [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
      set count [expr {max(1, int(ceil($distance / double($reach_dbu))) - 1)}]
      set upstream $net
      for {set step 1} {$step <= $count} {incr step} {
        set name slew_buffer_${pass}_${index}_$step
        set buffer [odb::dbInst_create $block $master $name]
        set x [expr {$x0 + ($cx - $x0) * $step / ($count + 1) - [$master getWidth] / 2}]
        set y [expr {$y0 + ($cy - $y0) * $step / ($count + 1) - [$master getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block slew_net_${pass}_${index}_$step]
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $next
        set upstream $next
        incr added
      }
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $upstream
      }
      puts [format "route hold: %s, %d loads %.1f um from the driver, %d buffers" $net_name [llength $group] \
        [expr {$distance / double([ord::microns_to_dbu 1.0])}] $count]
      incr index
    }
  }
  puts "route hold: $added buffers on [dict size $nets] slow nets"
}

# The repair stops the session at its buffer limit (RSZ-0060), which in top-r7 came with 312 ps still
# missing. The buffers placed so far are kept, and what is left shows in the final timing. The top
# may add 5% of its cells: top-r8 met 1,367 endpoints short of the margin, most of them scan inputs
# whose neighbours the branch balance at global route had moved apart, and 2% stopped at -21 ps.
# The closing ECO, which meets only the shift mode's few misses left by the routing, may add 2%.
# The partition's closing ECO keeps 14 ps, because sign-off's own extraction reads the lane inputs'
# shift hold at FF about 7 ps below this stage's: in so-link-14 it put the capture clock of
# rx_data_3[27] 5.3 ps later and the mean-arrival register that the budget is set against 2.9 ps
# earlier, so that +6.5 ps here was -0.8 ps in sign-off. Timing FF alone here left four lane inputs
# at up to -1.0 ps (link-k1).
set hold_buffers [expr {$design eq "pob_top" && !$closing ? 5 : 2}]
set hold_margin [expr {$design eq "pob_link" && $closing ? 14 : 6}]
if {[catch {repair_rerouting {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers}} message]} {
  puts "route hold: hold repair stopped: $message"
}
if {$design eq "pob_top"} {
  size_slow_drivers 288 320
}
if {$closing} {
  buffer_long_nets 288 50.0

  # split slow nets again at half the reach
  # A net whose loads all lie within the reach can still be slow on its own wire: in release-5 a BUFx10
  # drove 113 loads of a lane's read select, all within 50 um, to 322 ps at FF in so-link-14, and no
  # stronger driver brought it below 309 ps. Nets split above have no extracted wire here and read fast,
  # so this pass takes only the slow nets that the first one left.
  buffer_long_nets 288 25.0
}

# legalize the new cells only
# Cells that neither came nor changed are locked, so that their wires stay valid. The tree's buffers
# stand FIRM rather than PLACED, and left free in top-r5 the legalizer moved 4,977 of them by about a
# micron, so that 9,014 nets had to be routed again; each keeps its own status after the legalization.
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM} && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
puts "route hold: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [expr {[llength $locked] / 2}] held in place"

# drop stale wires
set after [net_pins]
set stale 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr stale
  }
}
puts "route hold: $stale nets to route again"

# drop the wires of the new cells' neighbours
# A cell set beside a routed one can take the last access point of that cell's pins, and the router
# then stops on a net that nobody touched (DRT-1231), which in top-r5 ended the session itself before
# any retry. So every net on a cell within a micron of a new or resized cell in its row is routed again.
proc drop_neighbour_wires {cells} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set reach [ord::microns_to_dbu 1.0]
  set dropped 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
          continue
        }
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
  }
  return $dropped
}
set added [dict create]
set new_cells [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict incr added [[$inst getMaster] getName]
    lappend new_cells $inst
  }
}
set neighbours [drop_neighbour_wires $new_cells]
puts "route hold: new or resized cells by master: $added"
puts "route hold: $neighbours neighbouring nets to route again"

# drop wires that run onto M2 pins
# A stored M2 wire can end on a cell's M2 pin (SE of every SDFH flop) away from the access points
# that the router finds in this session. When a later iteration rips such a net up in a worker that
# holds the wire's end but none of the pin's access points, the router stops on DRT-1231, on a net
# that the repair never touched (top-r10, both stages). These nets are routed again from their
# access points instead.
proc drop_pin_track_wires {} {
  set block [ord::get_db_block]
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }

    # collect the M2 shapes of the net's cell pins
    set pin_boxes [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set orient [$inst getOrient]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M2"} {
            continue
          }
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
          }
          lappend pin_boxes [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]]
        }
      }
    }
    if {![llength $pin_boxes]} {
      continue
    }

    # look for an M2 wire lying on one of them
    set path_iterator [odb::dbWirePathItr]
    $path_iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found 0
    while {!$found && [$path_iterator getNextPath $path]} {
      while {!$found && [$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} {
          continue
        }
        foreach rect $pin_boxes {
          lassign $rect left bottom right top
          if {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
            set found 1
            break
          }
        }
      }
    }
    if {$found} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}
set pin_track_nets [drop_pin_track_wires]
puts "route hold: $pin_track_nets nets with wires on M2 pins to route again"

# finish the incremental route
# Around the new cells the incremental route can end with a few edges over capacity (GRT-0116 after 401
# hold buffers in the partition of rel5-link), so the detailed router is left to clear them. Its
# violations are counted below, and sign-off fails on any that it leaves.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/congestion_route_hold.rpt
set messages [utl::teeStringEnd]
set overflow 0
foreach line [split $messages "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line match total]} {
    set overflow $total
  }
}
puts "route hold: overflow $overflow after the incremental route"

# route again
# The router can still stop on a pin that has no access point left among the new cells (DRT-1231 in
# top-r7), and no wire that is dropped gives it back. That cell and the new cells around it are then
# placed again with two sites of padding, every other cell held, and the routing is run again.
set attempts 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempts
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempts > 3 || ![llength $pins]} {
    stage_fail "detailed route stopped: $message"
  }

  # find the blocked cells
  set blocked [list]
  foreach {match pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      stage_fail "detailed route stopped on $pin, which names no instance"
    }
    lappend blocked $inst
    puts "route hold: no access point left on $pin"
  }

  # pad them and the new cells around them
  # In top-r7 the blocked flip-flop had no new cell beside it in its row, so the cell itself moves too,
  # with the new cells within a micron and a row of it.
  set reach [ord::microns_to_dbu 1.0]
  set padded $blocked
  foreach inst $blocked {
    set box [$inst getBBox]
    set height [$box getDY]
    foreach other $new_cells {
      set other_box [$other getBBox]
      if {[$other_box yMax] >= [$box yMin] - $height && [$other_box yMin] <= [$box yMax] + $height &&
          [$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach &&
          $other ni $padded} {
        lappend padded $other
      }
    }
  }

  # place them again
  global_route -start_incremental
  set statuses [list]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && $inst ni $padded} {
      $inst setPlacementStatus LOCKED
      lappend statuses $inst $status
    }
  }
  # Each name goes to get_cells alone: a list of names whose escaped brackets are braced matched nothing.
  set padded_cells [list]
  foreach inst $padded {
    lappend padded_cells {*}[get_cells [$inst getName]]
  }
  set_placement_padding -instances $padded_cells -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $padded_cells -left 0 -right 0
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set dropped [drop_neighbour_wires [concat $padded $blocked]]
  puts "route hold: [llength $padded] cells placed again, $dropped nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_route_hold.rpt
}

# count violations
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "route hold: $violations violations"
set figures [open $reports/route_figures.txt w]
puts $figures "drc $violations"
close $figures

write_db $build/$eco_output.odb
puts "route hold: wrote $build/$eco_output.odb"
