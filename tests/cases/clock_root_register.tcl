# Lane register clocked from the root of its tree

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# find the lane 0 test multiplexer, whose output is the root of the lane 0 tree
set root ""
foreach inst [$block getInsts] {
  if {![string match {g_lane\[0\].u_clkmux/*} [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set root [$iterm getNet]
    }
  }
}
if {$root eq ""} {
  puts "case: no lane 0 clock multiplexer"
  exit 1
}

# move bit 0 of the lane 0 write pointer onto the root, ahead of every tree buffer
set moved ""
foreach inst [$block getInsts] {
  if {[string match {g_lane\[0\].u_lane/u_write_ptr/code\[0\]*} [string map {\\ ""} [$inst getName]]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $root
    set moved [$inst getName]
  }
}
if {$moved eq ""} {
  puts "case: no register g_lane\[0\].u_lane/u_write_ptr/code\[0\]"
  exit 1
}
puts "case: $moved clocked from [$root getName]"
write_db $::env(CASE_DB)
