# Partition view with one output arc 50 ps slow

set source $::env(CASE_SOURCE)
set target $::env(CASE_VIEW)
set pin $::env(CASE_PIN)
set stream [open $source]
set lines [split [read $stream] "\n"]
close $stream

# add 50 ps to the first rise table of the pin's clock-to-output arc
set inside 0
set table 0
set edited 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $pin}]
  } elseif {$inside && [regexp {^\s*cell_rise\(} $line]} {
    set table 1
  } elseif {$table && !$edited && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set slower [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 50.0}]}] ,]
    set line "$head$slower$tail"
    set edited 1
  }
  lappend output $line
}
if {!$edited} {
  puts "case: no cell_rise table found on $pin"
  exit 1
}
set stream [open $target w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts "case: $pin clock-to-output rise 50 ps slower in $target"
