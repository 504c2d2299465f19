#!/usr/bin/env tclsh
# Static IR drop of both levels added per rail

package require json

set check_name ir_sum
source [file join [file dirname [info script]] common.tcl]

set limit 2.0
set value_format "%.2f"
set rails {VDD VSS}
set levels [list pob_top [env_or STA_TOP_REPORT build/signoff/pob_top/report.json] \
  pob_link [env_or STA_LINK_REPORT build/signoff/pob_link/report.json]]

# Read one level's drop per rail from sign-off's ir check.
proc level_drops {level path} {
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  header "$level: $path, verdict [expr {[dict exists $report verdict] ? [dict get $report verdict] : "missing"}]"
  if {![dict exists $report checks ir items]} {
    fail_row "$level drop" "the report has no ir check"
    return {}
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {![regexp {^drop/(.+)$} $name -> rail]} {
      continue
    }
    if {[dict get $item status] eq "error" || ![regexp {^([-+0-9.eE]+) %} $text -> share]} {
      fail_row "$level $rail" "unread item $name: $text"
      continue
    }
    dict set drops $rail $share
    info_row "$level $rail" [format "%.3f %%" $share] $text
  }
  return $drops
}

run_check {
  foreach {level path} $levels {
    if {![file isfile $path]} {
      fail_row "$level report" "missing input: $path"
    }
  }
  if {[llength $check_rows]} {
    finish
  }
  set found {}
  foreach {level path} $levels {
    dict set found $level [level_drops $level $path]
  }
  foreach rail $rails {
    set sum 0.0
    set parts {}
    foreach {level path} $levels {
      if {![dict exists $found $level $rail]} {
        fail_row "$rail sum" "no drop for $rail in the $level report"
        set sum ""
        break
      }
      set sum [expr {$sum + [dict get $found $level $rail]}]
      lappend parts "$level [dict get $found $level $rail] %"
    }
    if {$sum ne ""} {
      judge_max "$rail sum" $sum $limit % [join $parts " + "]
    }
  }
}
