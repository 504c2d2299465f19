# Partition with a third of its cells on SLVT

read_db $::env(CASE_SOURCE)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set database [ord::get_db]
set block [ord::get_db_block]

# swap every third logic cell to its SLVT twin
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[incr index] % 3} {
    continue
  }
  set twin [$database findMaster ${stem}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "case: swapped $swapped of $index cells to SLVT"
write_db $::env(CASE_DB)
