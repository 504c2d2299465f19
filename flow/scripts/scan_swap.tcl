# Scan flip-flop swap

source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_fail "no scan_en net"
}

# Replace each plain flip-flop by its scan twin in odb, because scan_replace crashes on this platform.
# The instance keeps its name, so constraints on register pins still match.
set flops [list]
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend flops [list [$inst getName] $inst]
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_${primary_tag}]
set swapped 0
foreach entry [lsort -dictionary -index 0 $flops] {
  lassign $entry name inst
  set twin [scan_twin [[$inst getMaster] getName]]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Tie SI low, one tie cell for every 16 flip-flops in name order, until the chains are stitched.
  # The net gets a name of its own, since Yosys refuses a netlist in which a wire and a cell share one.
  if {$swapped % 16 == 0} {
    set tie_index [expr {$swapped / 16}]
    set tie_net [odb::dbNet_create $block scan_tie_low_$tie_index]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
    [$tie findITerm L] connect $tie_net
  }
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan swap: $swapped flip-flops replaced, [expr {($swapped + 15) / 16}] scan-in ties"

# check the swap
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0 || $swapped == 0} {
  stage_fail "$plain plain flip-flops remain after the swap of $swapped"
}

write_db $build/scan.odb
puts "scan swap: wrote $build/scan.odb"
