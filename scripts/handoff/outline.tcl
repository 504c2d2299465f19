# Outline of a final layout

set db $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUTLINE)
read_db $db
set block [ord::get_db_block]
set die [$block getDieArea]

# write the figures that the layout check compares
set stream [open $out w]
puts $stream "name [$block getName]"
puts $stream "die_um [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
puts $stream "pins [llength [$block getBTerms]]"
close $stream
puts "outline: [$block getName], die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um, [llength [$block getBTerms]] pins, wrote $out"
