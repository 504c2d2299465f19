# Lane clock pin on the core clock port

# find the top's final netlist and SPEFs as the flat checks do
set signoff_dir $::env(CASE_TOP_DIR)
set layout_dir $::env(CASE_TOP_LAYOUT)
set case_dir $::env(CASE_DIR)
set sources {}
foreach corner {SS TT FF} {
  set signoff_spef $signoff_dir/parasitics/$corner.spef
  set layout_spef $layout_dir/final_[string tolower $corner].spef
  if {[file isfile $signoff_dir/layout/final.v] && [file isfile $signoff_spef]} {
    dict set sources $corner [list $signoff_dir/layout/final.v $signoff_spef]
  } elseif {[file isfile $layout_dir/final.v] && [file isfile $layout_spef]} {
    dict set sources $corner [list $layout_dir/final.v $layout_spef]
  } else {
    puts "case: no netlist and $corner SPEF of pob_top in $signoff_dir or $layout_dir"
    exit 1
  }
}
set netlist [lindex [dict get $sources SS] 0]

# drive u_link0's rx_clk_0 pin from the core_clk port
# Lane 0 of link 0 is then reached from core_clk through its own clock pin as well as through the
# partition's scan_clk pin, so its registers must stay in the core tree, and they run about one tree
# ahead of the core registers.
set stream [open $netlist]
set text [read $stream]
close $stream
set pattern {(pob_link u_link0 \([^;]*?\.rx_clk_0\()([^)]+)\)}
if {![regexp $pattern $text -> head old_net]} {
  puts "case: no rx_clk_0 connection of u_link0 in $netlist"
  exit 1
}
regsub $pattern $text "\\1core_clk)" text

file delete -force $case_dir
file mkdir $case_dir/layout $case_dir/parasitics
set stream [open $case_dir/layout/final.v w]
puts -nonewline $stream $text
close $stream

# keep the layout's own SPEFs
foreach corner {SS TT FF} {
  file link -symbolic $case_dir/parasitics/$corner.spef [file normalize [lindex [dict get $sources $corner] 1]]
}
puts "case: u_link0/rx_clk_0 moved from [string trim $old_net] to core_clk in $case_dir/layout/final.v"
