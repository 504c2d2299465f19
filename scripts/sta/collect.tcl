#!/usr/bin/env tclsh
# Report of several sessions

lassign $argv name title report
set sessions [lrange $argv 3 end]

set headers {}
set rows {}
set failed 0
set judged 0

# read each session's results
foreach file $sessions {
  set session [file rootname [file tail $file]]
  if {![file isfile $file]} {
    lappend rows [list $session result - "" FAIL "the session left no results ($file)"]
    incr failed
    continue
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  foreach line $lines {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      header {
        lappend headers "$session: [lindex $fields 1]"
      }
      row {
        lassign [lrange $fields 1 end] item value limit status note
        lappend rows [list $session $item $value $limit $status $note]
        if {$status eq "FAIL"} {
          incr failed
        }
        if {$status in {PASS FAIL}} {
          incr judged
        }
      }
      default {
        lappend rows [list $session result - "" FAIL "unreadable line in $file: $line"]
        incr failed
      }
    }
  }
}
if {!$judged} {
  lappend rows [list all result - "" FAIL "nothing was measured"]
  incr failed
}

# lay out the table
set widths {7 4 5 5 6}
foreach entry [concat [list {session item value limit status}] $rows] {
  set new {}
  foreach width $widths text [lrange $entry 0 4] {
    lappend new [expr {max($width, [string length $text])}]
  }
  set widths $new
}
lassign $widths session_width item_width value_width limit_width status_width
set format "%-${session_width}s  %-${item_width}s  %${value_width}s  %-${limit_width}s  %-${status_width}s  %s"
set table [list [format $format session item value limit status note]]
foreach entry $rows {
  lappend table [format $format {*}$entry]
}

set verdict [expr {$failed ? "$name: FAIL ($failed failed)" : "$name: PASS"}]
set text [join [list $title "" {*}$headers "" {*}$table "" $verdict] "\n"]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream $text
close $stream
puts "\n[join $table "\n"]\n"
puts "report: $report"
puts $verdict
exit [expr {$failed ? 1 : 0}]
