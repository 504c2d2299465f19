# Routing layers and the M7 reserve

set check_name routing_layers
source [file join [file dirname [info script]] common.tcl]

set link_db [env_or STA_LINK_DB ""]
set top_db [env_or STA_TOP_DB ""]
set reserve_db [env_or STA_RESERVE_DB ""]
set reserve_layer M7

proc open_db {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return $database
}

proc level {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  return [[$layer getUpperLayer] getRoutingLevel]
}

# Count shapes by the routing level that they reach: signal wires, vias, special wires and pins.
# A via counts at the level of its upper metal.
proc layer_use {block} {
  set use [dict create]
  set names [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_POINT $odb::dbWireDecoder_RECT]} {
          set layer [$decoder getLayer]
        } else {
          continue
        }
        dict incr use [level $layer]
        dict set names [level $layer] [$net getName]
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        dict incr use [level $layer]
        dict set names [level $layer] [$net getName]
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict incr use [level [$box getTechLayer]]
        dict set names [level [$box getTechLayer]] [$term getName]
      }
    }
  }
  return [list $use $names]
}

proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Judge one level: nothing above its top layer.
proc check_top_layer {label path top_name} {
  set database [open_db $path]
  set block [[$database getChip] getBlock]
  set top [[$database getTech] findLayer $top_name]
  set routed [is_routed $block]
  header "$label: $path ([expr {$routed ? "routed" : "not routed, so only the grid and pins are judged"}])"
  lassign [layer_use $block] use names
  progress "$label: shapes by level [lsort -integer -stride 2 $use]"
  set above 0
  set where {}
  dict for {level count} $use {
    if {$level > [$top getRoutingLevel]} {
      incr above $count
      lappend where "M$level [dict get $names $level]"
    }
  }
  if {![dict size $use]} {
    fail_row "$label layers" "no wire, via or pin found"
  } else {
    set highest [tcl::mathfunc::max {*}[dict keys $use]]
    row "$label shapes above $top_name" $above "<= 0" [expr {$above ? "FAIL" : "PASS"}] \
      [expr {$above ? "for example [join $where {, }]" : "highest level M$highest"}]
  }
  odb::dbDatabase_destroy $database
}

# Merge intervals and return their covered length.
proc covered {intervals} {
  set total 0
  set reach ""
  foreach span [lsort -integer -index 0 $intervals] {
    lassign $span low high
    if {$reach eq "" || $low > $reach} {
      set total [expr {$total + $high - $low}]
      set reach $high
    } elseif {$high > $reach} {
      set total [expr {$total + $high - $reach}]
      set reach $high
    }
  }
  return $total
}

# Share of the reserve layer's tracks that its blockages keep free over the whole outline.
# A track counts as blocked when a wire of minimum width on it lies inside blockages along the full height
# (or width) of the die.
proc check_reserve {path layer_name} {
  set database [open_db $path]
  set block [[$database getChip] getBlock]
  set layer [[$database getTech] findLayer $layer_name]
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  header "reserve: $layer_name blockages of $path"

  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail_row "$layer_name tracks" "no track grid on $layer_name"
    odb::dbDatabase_destroy $database
    return
  }
  if {$vertical} {
    set low [$die xMin]
    set high [$die xMax]
    set length [expr {[$die yMax] - [$die yMin]}]
    set tracks [lsort -integer -unique [$grid getGridX]]
  } else {
    set low [$die yMin]
    set high [$die yMax]
    set length [expr {[$die xMax] - [$die xMin]}]
    set tracks [lsort -integer -unique [$grid getGridY]]
  }
  set tracks [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]

  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      if {$vertical} {
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } else {
        lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  progress "reserve: [llength $tracks] $layer_name tracks, [llength $boxes] blockages"

  set blocked 0
  foreach track $tracks {
    set spans {}
    foreach box $boxes {
      lassign $box across_low across_high along_low along_high
      if {$track - $half >= $across_low && $track + $half <= $across_high} {
        lappend spans [list $along_low $along_high]
      }
    }
    if {[llength $spans] && [covered $spans] >= $length} {
      incr blocked
    }
  }

  # power straps must stay out of the blockages
  set straps 0
  foreach net [$block getNets] {
    foreach special [$net getSWires] {
      foreach wire [$special getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          if {[$box getTechLayer] eq $layer && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
              [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
            incr straps
            break
          }
        }
      }
    }
  }

  if {![llength $tracks]} {
    fail_row "$layer_name tracks" "no track over the outline"
  } else {
    set share [expr {100.0 * $blocked / [llength $tracks]}]
    judge_min "$layer_name tracks kept free" $share 33.333 % "$blocked of [llength $tracks] tracks blocked over the whole outline"
  }
  row "$layer_name straps in blockages" $straps "<= 0" [expr {$straps ? "FAIL" : "PASS"}] "special wires overlapping a $layer_name blockage"
  odb::dbDatabase_destroy $database
}

run_check {
  need_file $link_db "partition database"
  need_file $top_db "top database"
  need_file $reserve_db "top database for the reserve"
  check_top_layer pob_link $link_db M6
  check_top_layer pob_top $top_db M7
  check_reserve $reserve_db $reserve_layer
}
