# Scan enable tree

# split loads into groups of neighbours
# The loads are cut across their longer side, in proportion to the groups wanted on each side, so that
# every group ends up with about the same number of loads.
proc split_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
            [split_loads [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# drive one group from a new buffer at its centre
proc drive_group {group master name} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach load $group {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach load $group {
    [lindex $load 2] connect $net
  }
  return [list $x $y [$buffer findITerm A]]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_fail "no scan_en net"
}

# collect the loads behind the old buffers
# Timing-driven global placement left scan_en as a chain of repair buffers up to 21 deep. Their loads
# are gathered and the buffers removed, so that the tree below replaces the chain whole.
set nets [list $scan_enable]
set old_buffers [list]
set loads [list]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
}
puts "scan enable tree: [llength $loads] loads behind [llength $old_buffers] old buffers"

# remove the old buffers
foreach load $loads {
  [lindex $load 2] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# build the tree from the leaves up
# A leaf buffer drives at most 24 neighbouring scan inputs, a first trunk buffer at most 8 leaves and
# every higher one at most 4, since the upper trunk nets cross the die and their slew is mostly wire.
# The tree aims well under the 320 ps limit because routing adds to the estimate: the old chain read
# at most 247 ps placed, on top-r8's stitched database, and 422 ps routed in top-r10.
set db [ord::get_db]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_$primary_tag]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_$primary_tag]
set limits {24 8 4}
set level 0
set limit [lindex $limits 0]
set master $leaf_master
set buffers 0
while {$level == 0 || [llength $loads] > $limit} {
  set groups [split_loads $loads [expr {([llength $loads] + $limit - 1) / $limit}]]
  set drivers [list]
  set index 0
  foreach group $groups {
    lappend drivers [drive_group $group $master scan_enable_buffer_${level}_$index]
    incr index
  }
  puts "scan enable tree: level $level has [llength $groups] buffers"
  incr buffers [llength $groups]
  set loads $drivers
  set master $trunk_master
  incr level
  set limit [lindex $limits [expr {min($level, 2)}]]
}

# drive the trunk from a buffer at the port
set port_box [[lindex [$scan_enable getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [drive_group $loads $trunk_master scan_enable_port_buffer] x y port_input
[$block findInst scan_enable_port_buffer] setLocation $port_x $port_y
$port_input connect $scan_enable
puts "scan enable tree: [expr {$buffers + 1}] buffers, [expr {$level + 1}] deep from the port"
