# Top with one lane port unbuffered

# remove the buffer of one lane data port
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set port_net [[$block findBTerm "link2_rx_data_1\[7\]"] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set inner_net [[$buffer findITerm Y] getNet]
foreach iterm [$inner_net getITerms] {
  if {[$iterm getInst] ne $buffer} {
    set partition_pin $iterm
  }
}
$port_net setDoNotTouch 0
$buffer setDoNotTouch 0
odb::dbInst_destroy $buffer
$partition_pin disconnect
$partition_pin connect $port_net
odb::dbNet_destroy $inner_net

write_db $::env(CHECK_DB)
puts "unbuffered port case: link2_rx_data_1\[7\] meets u_link2 directly in $::env(CHECK_DB)"
