# Partition wire on M7 and a top with half its M7 blockages removed

proc open_db {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return $database
}

# route core_rst of the partition over M7
set database [open_db $::env(CASE_LINK_SOURCE)]
set block [[$database getChip] getBlock]
set net [$block findNet core_rst]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$database getTech] findLayer M7] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 30000 10000
$encoder end
odb::write_db $database $::env(CASE_LINK_DB)
puts "case: core_rst routed on M7 in $::env(CASE_LINK_DB)"

# drop every other M7 blockage of the top
set database [open_db $::env(CASE_TOP_SOURCE)]
set block [[$database getChip] getBlock]
set index 0
set dropped 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} {
    continue
  }
  if {[incr index] % 2} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
odb::write_db $database $::env(CASE_TOP_DB)
puts "case: dropped $dropped of $index M7 blockages in $::env(CASE_TOP_DB)"
