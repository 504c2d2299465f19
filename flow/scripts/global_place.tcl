# Global placement

source [file join [file dirname [info script]] setup.tcl]

read_db $build/pdn.odb
read_constraints
set_parasitics

free_test_muxes
apply_dont_use
set block [ord::get_db_block]
check_constraints

# protect partition port nets
# Leave the lane and transmit nets of the top unbuffered, because each joins a top pin straight
# under its partition pin and a buffer would have to sit in a channel.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match link* [$bterm getName]]} {
    continue
  }
  set partition_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set partition_only 0
    }
  }
  if {$partition_only} {
    $net setDoNotTouch 1
  }
}

# place globally
# The top's own cells fill about 15% of the band above the partitions. At a density of 0.62 they clumped
# around the centre column and global route needed 17 extra iterations; at 0.52 it still needed 13, and
# broadcast nets to the four partitions came out 2.4 times their half-perimeter, with setup 400 ps worse
# than placed (top-r5). The top therefore spreads its cells at 0.30 and lets congestion inflate them.
if {$design eq "pob_link"} {
  set placement_args [list -density 0.68]
} else {
  set placement_args [list -density 0.30 -routability_driven]
}
utl::teeStringBegin
global_placement -timing_driven {*}$placement_args -pad_left 1 -pad_right 1
set overflow ""
foreach line [split [utl::teeStringEnd] "\n"] {
  regexp {^\s*\d+ \|\s+([0-9.]+) \|} $line match overflow
}
puts "global placement: final overflow $overflow"

# move test multiplexers to the clock pins
# Each test multiplexer is the root of its tree, so its cells go next to the functional clock pin,
# one row inside the core. The later legalization puts them on a site.
set core [$block getCoreArea]
set muxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*clkmux)/} [$inst getName] match prefix]} {
    dict lappend muxes $prefix $inst
  }
}
dict for {prefix cells} $muxes {
  set pin_box ""
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni {scan_clk test_mode}} {
          set pin_box [$bterm getBBox]
          set pin_name [$bterm getName]
        }
      }
    }
  }
  if {$pin_box eq ""} {
    stage_fail "test multiplexer $prefix reaches no functional clock pin"
  }
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set inset 540
  set y [expr {[$pin_box yMin] <= [$core yMin] ? [$core yMin] + $inset : [$core yMax] - 2 * $inset}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "test multiplexer %s: %d cells moved to %s at (%.2f, %.2f)" $prefix [llength $cells] $pin_name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

file mkdir $build/reports
write_db $build/global.odb
set figures [open $build/reports/global.txt w]
puts $figures "overflow $overflow"
close $figures
puts "global placement: wrote $build/global.odb"
