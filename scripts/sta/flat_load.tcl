# Flat design of the top and its partitions

# Final netlist and SPEF of one level: from its sign-off run, else from its flow's final stage.
proc level_files {label signoff_dir layout_dir corner} {
  set tag [dict get $::corner_tags $corner]
  set sources [list [list $signoff_dir/layout/final.v $signoff_dir/parasitics/$tag.spef] \
    [list $layout_dir/final.v $layout_dir/final_$corner.spef]]
  foreach pair $sources {
    lassign $pair netlist spef
    if {[file isfile $netlist] && [file isfile $spef]} {
      return $pair
    }
  }
  fail_row "$label inputs" "missing input: neither [join [lmap pair $sources {join $pair " with "}] " nor "]"
  return {}
}

# Read both final netlists, link the top, and read each level's SPEF, the partition's once for each
# instance. Missing files, an instance count other than four and SPEF names that match nothing fail.
proc load_flat {corner} {
  set top [level_files pob_top [env_or STA_TOP_DIR build/signoff/pob_top] [env_or STA_TOP_LAYOUT build/pob_top] $corner]
  set link [level_files pob_link [env_or STA_LINK_DIR build/signoff/pob_link] [env_or STA_LINK_LAYOUT build/pob_link] $corner]
  if {![llength $top] || ![llength $link]} {
    finish
  }
  lassign $top top_netlist top_spef
  lassign $link link_netlist link_spef

  read_corner_libs $corner [used_vts [list $top_netlist $link_netlist]] 1
  read_verilog $link_netlist
  read_verilog $top_netlist
  link_design pob_top
  header "netlists: $top_netlist, $link_netlist"

  set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == pob_link" *] {get_full_name $cell}]]
  progress "partition instances: $instances"
  if {[llength $instances] != 4} {
    fail_row partitions "expected four instances of pob_link, found [llength $instances]"
    finish
  }

  # read parasitics
  set reads [list top $top_spef ""]
  foreach instance $instances {
    lappend reads $instance $link_spef $instance
  }
  foreach {label spef path} $reads {
    set messages [capture {
      if {$path eq ""} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    }]
    set lost [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $lost]} {
      puts [join [lrange $lost 0 9] "\n"]
      fail_row "$label SPEF" "[llength $lost] names match nothing, first: [lindex $lost 0]"
    } else {
      row "$label SPEF" 0 "<= 0" PASS "names that match nothing"
    }
  }
  header "parasitics: $top_spef, and $link_spef for each of $instances"

  # count unannotated drivers
  # A driver whose net has no load (an unread input port, a clock tree's dummy load, an unused output)
  # has no net in either SPEF, so only drivers with a load count against the layouts.
  set annotation [capture { report_parasitic_annotation -report_unannotated }]
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] &&
      [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    set listed 0
    set loaded [list]
    set section ""
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {[string match "Found * partially unannotated drivers*" $name]} {
        set section partial
        continue
      } elseif {[string match "Found * unannotated drivers*" $name]} {
        set section unannotated
        continue
      } elseif {$name eq ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        continue
      }
      incr listed
      if {![llength $net]} {
        continue
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads > 0 && $section eq "unannotated"} {
        lappend loaded $name
      }
    }
    if {$listed < $unannotated + $partial} {
      fail_row "unannotated drivers" "report_parasitic_annotation counted [expr {$unannotated + $partial}] drivers but listed $listed"
    } else {
      set first [expr {[llength $loaded] ? "first: [lindex $loaded 0]" : "report_parasitic_annotation"}]
      judge_max "unannotated drivers with a load" [llength $loaded] 0 "" $first
      info_row "unannotated drivers without a load" [expr {$unannotated - [llength $loaded]}] "no net to annotate"
      judge_max "partially unannotated drivers" $partial 0 "" "report_parasitic_annotation"
    }
  } else {
    fail_row "unannotated drivers" "report_parasitic_annotation gave no count"
  }
}
