# Parasitic extraction of the routed layout

source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(POB_EXTRACT)] ? $::env(POB_EXTRACT) : "routed"}]
read_db $build/$stage.odb

# extract
# Only the SPEF is written here: extraction drops the router's patches, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
puts "extract: wrote $build/$stage.spef"
