# Gray pointer bus skew

set check_name gray_skew
source [file join [file dirname [info script]] common.tcl]

set corner [env_or STA_CORNER ss]
set db [env_or STA_DB ""]
set spef [env_or STA_SPEF ""]
set sdc [env_or STA_SDC constraints/pob_link.func.sdc]
set spread_limit 250
set delay_limit 1000

run_check {
  header "corner: $corner, mode: func ($sdc)"
  need_file $db "partition database"
  need_file $sdc "functional SDC"
  read_corner_libs $corner [used_vts $db]
  load_layout $db $spef $corner

  # Hold the test pins as sign-off does.
  set ::env(SIGNOFF_MODE) func
  set tree_cells [clock_tree_cells [get_ports *clk*]]
  set ::clock_tree_built [expr {$tree_cells > 0}]
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    header "clocks: propagated through the built tree ($tree_cells buffers and inverters)"
  } else {
    header "clocks: ideal, since the database has no clock tree yet"
  }

  header "spread: latest late arrival minus earliest early arrival over the bus's first synchronizer stage (D pins)"
  header "datapath: latest arrival at the first stage from the pointer register's clock pin"

  # map registers to clocks
  set register_clock [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
      dict set register_clock [get_full_name $cell] [get_name $clock]
    }
  }

  # find the pointer buses
  set buses [dict create]
  foreach cell [get_cells -quiet {*u_write_ptr*code* *u_read_ptr*code*}] {
    set name [get_full_name $cell]
    regexp {^(.*)/code} $name -> bus
    dict lappend buses $bus $cell
  }
  progress "[dict size $buses] Gray pointer buses found"
  if {![dict size $buses]} {
    fail_row buses "no register matches *u_write_ptr*code* or *u_read_ptr*code*"
  }

  dict for {bus cells} $buses {
    set late {}
    set early {}
    set delays {}
    set capture_clock {}
    set launch_clocks {}
    set capture_clocks {}
    set missing {}
    foreach cell $cells {
      set name [get_full_name $cell]
      if {![dict exists $register_clock $name]} {
        lappend missing "[file tail $name] has no clock"
        continue
      }
      set launch [dict get $register_clock $name]
      lappend launch_clocks $launch
      set clock_pin [lindex [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == CLK"] 0]
      set launch_time 0.0
      if {$::clock_tree_built} {
        set launch_time [clock_latency $clock_pin max]
      }

      # first synchronizer stage: the D pins in another clock's registers
      set stages {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach pin [get_fanout -from $output -endpoints_only -flat] {
          if {[get_property $pin lib_pin_name] ne "D"} {
            continue
          }
          set owner [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $register_clock $owner] && [dict get $register_clock $owner] ne $launch} {
            lappend stages $pin
            lappend capture_clocks [dict get $register_clock $owner]
            lappend capture_clock [clock_latency [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"] 0] max]
          }
        }
      }
      if {![llength $stages]} {
        lappend missing "[file tail $name] reaches no synchronizer"
        continue
      }
      foreach pin $stages {
        set arrival [late_arrival $pin]
        lappend late $arrival
        lappend early [early_arrival $pin]
        lappend delays [expr {[is_number $arrival] && [is_number $launch_time] ? $arrival - $launch_time : ""}]
      }
    }

    set launch_clocks [lsort -unique $launch_clocks]
    set capture_clocks [lsort -unique $capture_clocks]
    set label "$bus ([join $launch_clocks ,] -> [join $capture_clocks ,])"
    progress "$label: [llength $cells] bits, [llength $late] synchronizer inputs"
    if {[llength $missing]} {
      fail_row "$bus bits" [join $missing "; "]
      continue
    }
    if {[llength $cells] < 2 || [llength $launch_clocks] != 1 || [llength $capture_clocks] != 1} {
      fail_row "$bus bits" "expected one launch and one capture clock over at least two bits"
      continue
    }
    set spread ""
    set latest [max_defined {*}$late]
    set earliest [min_defined {*}$early]
    if {[llength [lsearch -all -exact $late ""]] == 0 && [llength [lsearch -all -exact $early ""]] == 0 && [is_number $latest] && [is_number $earliest]} {
      set spread [expr {$latest - $earliest}]
    }
    set worst ""
    if {[llength [lsearch -all -exact $delays ""]] == 0} {
      set worst [max_defined {*}$delays]
    }
    judge_max "$label spread" $spread $spread_limit ps
    judge_max "$label datapath" $worst $delay_limit ps
    if {$::clock_tree_built} {
      set capture_spread [expr {[max_defined {*}$capture_clock] - [min_defined {*}$capture_clock]}]
      info_row "$label capture clock" [format "%.1f ps" $capture_spread] "first stage's clock arrival"
    }
  }
}
