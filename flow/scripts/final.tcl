# Fill, extraction and final reports

# Load the typical corner too, so that the final figures cover every corner of the views.
set ::env(POB_CORNERS) {ss tt ff}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $build/[expr {[info exists ::env(POB_FINAL_INPUT)] ? $::env(POB_FINAL_INPUT) : "eco"}].odb
set ::clock_tree_built 1
set ::env(POB_TEST_PINS) held
read_constraints
set_propagated_clock [all_clocks]
free_test_muxes
set block [ord::get_db_block]
set reports $build/reports

# remove placement blockages
# The top's blockages over the port-buffer strip and the row cuts only keep placement out. Fill leaves
# blocked sites empty, and those rows' n-wells then reached no tap (LVS wells, so-top-5).
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# insert fill
# Fillers only: decap cells placed after routing can break spacing to the wires. Each threshold gets its
# own fillers, because a gap beside an SLVT cell takes an SLVT filler (DPL-0050 in top-r11).
set fillers [list]
foreach vt $vt_list {
  set tag [dict get $vt_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} result]} {
  stage_fail "placement is illegal after fill: $result"
}

# check antennas
check_antennas -report_file $reports/final_antennas.rpt

# write the layout
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers [list TAPCELL_ASAP7_75t_$primary_tag]] $build/final.v
puts "final: wrote $build/final.odb, final.def and final.v"

# extract parasitics
# ASAP7 ships one set of extraction rules, so the three SPEF files carry the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/final_$corner.spef
}
read_spef $build/final_ss.spef
puts "final: wrote SPEF for $corners"

report_stage "final"
report_trees $reports/final_trees.rpt
report_timing_files $reports final
set summary $reports/final_tt.rpt
report_checks -path_delay max -scenes tt -format slack_only > $summary
report_checks -path_delay min -scenes tt -format slack_only >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_clock_min_period >> $summary
puts [exec cat $summary]

# report the routed outline
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set drc [lindex [exec cat $reports/route_figures.txt] 1]
write_figures $reports final [list drc $drc die_width_um $die_width die_height_um $die_height \
  die_area_um2 [format %.1f [expr {$die_width * $die_height}]]]
