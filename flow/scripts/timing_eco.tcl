# Timing ECO on the routed layout

# The setup ECO judges the nets it sizes or buffers without their wires, so the top can still miss
# setup by a few ps once the closing ECO's result is extracted (release-8: -21.1 ps at SS on a
# read-response path through two BUFx2 on long wires, eight endpoints). This stage swaps cells of
# the remaining setup paths to the faster threshold only. A twin has the same footprint and pins, so
# the wires and the extraction stay valid and nothing is routed again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] threshold_swap.tcl]

read_db $build/close_eco.odb
read_threshold_lefs
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_test_muxes
apply_dont_use
set_parasitics
read_spef $build/close_eco.spef
report_stage "closing ECO, extracted"

# swap on what is left below the margin
# The final stage reads its own extraction at three corners, so the swap keeps 10 ps.
swap_threshold 10.0 28.0 0
report_stage "timing ECO"

write_db $build/timing_eco.odb
puts "timing eco: wrote $build/timing_eco.odb"
