# Gray pointer bus skew

set check_name gray_skew
source [file join [file dirname [info script]] common.tcl]

set corner [env_or STA_CORNER ss]
set db [env_or STA_DB ""]
set spef [env_or STA_SPEF ""]
set sdc [env_or STA_SDC constraints/pob_link.func.sdc]
set spread_limit 250
set delay_limit 1000

# write the hand-off report
# With STA_GRAY_REPORT set, the script runs in tclsh on the results that its sessions left in
# STA_GRAY_SESSIONS, one pair of CORNER.tsv and CORNER.bits a corner, and times nothing itself.
set handoff_report [env_or STA_GRAY_REPORT ""]
if {$handoff_report ne ""} {
  set folder [env_or STA_GRAY_SESSIONS ""]
  set corners {ss tt ff}
  set bits [dict create]
  set totals [dict create]
  set inputs {}
  set failed 0
  foreach corner $corners {
    foreach kind {tsv bits} {
      if {![file isfile $folder/$corner.$kind]} {
        puts "gray_skew: FAIL, missing $folder/$corner.$kind"
        exit 1
      }
    }

    # read the judged rows and the inputs
    set stream [open $folder/$corner.tsv]
    foreach line [split [string trim [read $stream]] "\n"] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] eq "header" && [regexp {^(layout|parasitics|clocks): } [lindex $fields 1]]} {
        lappend inputs "[string toupper $corner] [lindex $fields 1]"
      } elseif {[lindex $fields 0] eq "row"} {
        lassign [lrange $fields 1 end] item value limit status
        if {[regexp {^(.*) (spread|datapath)$} $item -> label quantity]} {
          dict set totals $label $quantity $corner [list [lindex $value 0] $status]
          if {$status ne "PASS"} {
            incr failed
          }
        } elseif {$status eq "FAIL"} {
          lappend inputs "[string toupper $corner] FAIL $item: [lindex $fields 6]"
          incr failed
        }
      }
    }
    close $stream

    # read each bit's arrival
    set stream [open $folder/$corner.bits]
    foreach line [split [string trim [read $stream]] "\n"] {
      lassign [split $line "\t"] bus label bit pin late early delay
      dict set bits $label "$bit $pin" $corner [list $late $early $delay]
    }
    close $stream
  }
  if {![dict size $totals]} {
    puts "gray_skew: FAIL, the sessions judged no bus"
    exit 1
  }

  # lay out the report
  set lines [list "Gray pointer bus skew of pob_link" ""]
  lappend lines "Each bus is listed with the clock that launches it and the clock of its synchronizer. Arrival is" \
    "the late and early arrival at the first synchronizer stage's D pin, with the launching clock's" \
    "insertion, and datapath counts from the pointer register's clock pin. Spread is the latest late arrival" \
    "minus the earliest early arrival over the bus. Limits: $spread_limit ps spread, $delay_limit ps datapath." ""
  lappend lines {*}$inputs ""
  set label_width [tcl::mathfunc::max {*}[lmap label [dict keys $totals] {string length $label}]]
  set format "%-${label_width}s %5s  %-28s %-28s"
  lappend lines [format $format bus bits "spread SS / TT / FF" "datapath SS / TT / FF"]
  dict for {label quantities} $totals {
    set columns {}
    foreach quantity {spread datapath} {
      set values {}
      set states {}
      foreach corner $corners {
        lassign [expr {[dict exists $quantities $quantity $corner] ? [dict get $quantities $quantity $corner] : {- FAIL}}] value status
        lappend values $value
        lappend states $status
      }
      lappend columns "[join $values " / "] [expr {"FAIL" in $states ? "FAIL" : "PASS"}]"
    }
    set count [expr {[dict exists $bits $label] ? [dict size [dict get $bits $label]] : 0}]
    lappend lines [format $format $label $count {*}$columns]
  }
  set bit_width 3
  set pin_width 18
  dict for {label entries} $bits {
    foreach key [dict keys $entries] {
      set bit_width [expr {max($bit_width, [string length [lindex $key 0]])}]
      set pin_width [expr {max($pin_width, [string length [lindex $key 1]])}]
    }
  }
  set format "  %-${bit_width}s  %-${pin_width}s %15s %15s %15s   %s"
  dict for {label entries} $bits {
    lappend lines "" $label
    lappend lines [format $format bit "synchronizer D pin" "SS late/early" "TT late/early" "FF late/early" "datapath SS / TT / FF"]
    foreach key [lsort -dictionary [dict keys $entries]] {
      set columns {}
      set delays {}
      foreach corner $corners {
        lassign [expr {[dict exists $entries $key $corner] ? [dict get $entries $key $corner] : {- - -}}] late early delay
        lappend columns [join [lmap value [list $late $early] {expr {[is_number $value] ? [format %.1f $value] : "-"}}] /]
        lappend delays [expr {[is_number $delay] ? [format %.1f $delay] : "-"}]
      }
      lappend lines [format $format {*}$key {*}$columns [join $delays " / "]]
    }
  }
  set verdict [expr {$failed ? "gray_skew: FAIL ($failed failed)" : "gray_skew: PASS"}]
  lappend lines "" $verdict
  file mkdir [file dirname $handoff_report]
  set stream [open $handoff_report w]
  puts $stream [join $lines "\n"]
  close $stream
  puts "gray_skew: wrote $handoff_report"
  puts $verdict
  exit [expr {$failed ? 1 : 0}]
}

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

  set bit_rows {}
  set bus_labels [dict create]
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
        set delay [expr {[is_number $arrival] && [is_number $launch_time] ? $arrival - $launch_time : ""}]
        lappend late $arrival
        lappend early [early_arrival $pin]
        lappend delays $delay
        lappend bit_rows [list $bus [file tail $name] [get_full_name $pin] $arrival [lindex $early end] $delay]
      }
    }

    set launch_clocks [lsort -unique $launch_clocks]
    set capture_clocks [lsort -unique $capture_clocks]
    set label "$bus ([join $launch_clocks ,] -> [join $capture_clocks ,])"
    dict set bus_labels $bus $label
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

  # keep each bit's arrival for the hand-off report
  if {[info exists ::env(STA_RESULTS)]} {
    set stream [open [file rootname $::env(STA_RESULTS)].bits w]
    foreach entry $bit_rows {
      puts $stream [join [linsert $entry 1 [dict get $bus_labels [lindex $entry 0]]] "\t"]
    }
    close $stream
  }
}
