# Threshold swap on setup paths

# add the faster threshold's cells to the database
# A database from a stage that loaded fewer thresholds lacks their masters, so their LEFs are read here.
proc read_threshold_lefs {} {
  global platform vt_list vt_tags
  set loaded [lmap lib [[ord::get_db] getLibs] {$lib getName}]
  foreach vt $vt_list {
    set name asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a
    if {$name ni $loaded} {
      read_lef -library $platform/lef/$name.lef
      puts "threshold swap: read $name"
    }
  }
}

# find a cell's twin on the faster threshold
proc threshold_twin {master_name fast_tag} {
  global primary_tag
  if {![regexp "^(.*)_ASAP7_75t_${primary_tag}\$" $master_name match stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}_ASAP7_75t_${fast_tag}]
}

# count logic cells and cells on the faster threshold
proc threshold_counts {fast_tag} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_$fast_tag $name]} {
      incr fast
    }
  }
  return [list $cells $fast]
}

# swap cells of the worst setup paths to the faster threshold
# Each round takes the worst endpoint below the margin and swaps the slowest stage of its worst path that
# still has a slower threshold, then times again, so a stage is swapped only while its endpoint needs it.
# Endpoints whose path has nothing left to swap are set aside. The resizer never picks the faster
# threshold (apply_dont_use), but it can resize a swapped cell back to the slower one, and the setup
# ECO then swaps again where a path needs it. The faster threshold is the last one in vt_list.
proc swap_threshold {margin share_limit estimated} {
  global vt_list vt_tags
  if {[llength $vt_list] < 2} {
    puts "threshold swap: one threshold loaded, nothing to swap"
    return 0
  }
  set fast_tag [dict get $vt_tags [lindex $vt_list end]]
  lassign [threshold_counts $fast_tag] cells fast
  set budget [expr {int($share_limit / 100.0 * $cells) - $fast}]
  puts "threshold swap: $fast of $cells cells on ${fast_tag}, $budget more allowed, margin $margin ps"

  set set_aside [dict create]
  set swapped 0
  set endpoints [dict create]
  while {$swapped < $budget} {
    set path_end ""
    foreach candidate [find_timing_paths -path_delay max -group_path_count [expr {[dict size $set_aside] + 1}] \
                         -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
      if {![dict exists $set_aside [get_full_name [get_property $candidate endpoint]]]} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]

    # find the slowest stage that can be swapped
    set slowest NULL
    set slowest_delay -1
    set previous_arrival ""
    set start_pin [get_property $path_end startpoint]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$pin eq $start_pin} {
        set previous_arrival $arrival
        continue
      }
      if {$previous_arrival ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        set twin [threshold_twin [[$db_inst getMaster] getName] $fast_tag]
        set delay [expr {$arrival - $previous_arrival}]
        if {$twin ne "NULL" && ![$db_inst isDoNotTouch] && $delay > $slowest_delay} {
          set slowest [list $inst [$twin getName]]
          set slowest_delay $delay
        }
      }
      if {$previous_arrival ne ""} {
        set previous_arrival $arrival
      }
    }
    if {$slowest eq "NULL"} {
      dict set set_aside $endpoint 1
      continue
    }

    # swap it
    # The swap drops the estimated parasitics of the cell's nets, which then time as bare pins, so on
    # placement estimates those nets are estimated again. Extracted parasitics stay as read.
    lassign $slowest inst twin
    puts [format "threshold swap: %s to %s, %.1f ps on its stage, endpoint %s at %.1f ps" [get_full_name $inst] \
      $twin $slowest_delay $endpoint [get_property $path_end slack]]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    if {$estimated} {
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst]] {
        est::estimate_parasitic_net $net
      }
    }
    incr swapped
    dict set endpoints $endpoint 1
  }

  lassign [threshold_counts $fast_tag] cells fast
  puts [format "threshold swap: %d cells swapped for %d endpoints, %d left below the margin with nothing to swap, %d of %d cells on %s (%.2f%%)" \
    $swapped [dict size $endpoints] [dict size $set_aside] $fast $cells $fast_tag [expr {100.0 * $fast / $cells}]]
  return $swapped
}
