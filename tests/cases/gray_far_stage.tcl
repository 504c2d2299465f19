# Gray bus with one bit's path drawn across the partition

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# find the first stage behind bit 0 of the transmit write pointer
# The pointer's output reaches it directly or through one inverter.
proc sinks {iterm} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      lappend found $sink
    }
  }
  return $found
}

set pointer ""
foreach inst [$block getInsts] {
  if {[string match {u_tx/u_write_ptr/code\[0\]*} [string map {\\ ""} [$inst getName]]]} {
    set pointer $inst
  }
}
if {$pointer eq ""} {
  puts "case: no register u_tx/u_write_ptr/code\[0\]"
  exit 1
}
set stage ""
set between ""
foreach output [$pointer getITerms] {
  if {![$output isOutputSignal]} continue
  foreach sink [sinks $output] {
    set next [$sink getInst]
    set candidates [list $sink]
    foreach further [$next getITerms] {
      if {[$further isOutputSignal]} {
        lappend candidates {*}[sinks $further]
      }
    }
    foreach candidate $candidates {
      set owner [$candidate getInst]
      if {[string match *u_write_code_sync* [$owner getName]] && [[$candidate getMTerm] getName] eq "D"} {
        set stage $owner
        if {$candidate ne $sink} {
          set between $next
        }
      }
    }
  }
}
if {$stage eq ""} {
  puts "case: no first stage found behind [$pointer getName]"
  exit 1
}

# move the inverter between them, or else the stage, to the far corner of the core
set moved [expr {$between ne "" ? $between : $stage}]
set core [$block getCoreArea]
lassign [$moved getLocation] x y
set far_x [expr {$x - [$core xMin] < [$core xMax] - $x ? [$core xMax] - 2000 : [$core xMin]}]
set far_y [expr {$y - [$core yMin] < [$core yMax] - $y ? [$core yMax] - 2000 : [$core yMin]}]
$moved setLocation $far_x $far_y
puts "case: moved [$moved getName] from ($x, $y) to ($far_x, $far_y), ahead of [$stage getName]"
write_db $::env(CASE_DB)
