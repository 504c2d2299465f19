# SLVT share of cells

set check_name slvt_share
source [file join [file dirname [info script]] common.tcl]

set link_db [env_or STA_LINK_DB ""]
set top_db [env_or STA_TOP_DB ""]
set limit 28.0
set copies 4

# Count logic cells and SLVT cells of one database. Taps, fill, decap and macros are not logic cells.
proc count_cells {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set cells 0
  set slvt 0
  set partitions 0
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name eq "pob_link"} {
        incr partitions
      }
      continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $database
  return [list $cells $slvt $partitions]
}

run_check {
  need_file $link_db "partition database"
  need_file $top_db "top database"
  header "partition: $link_db"
  header "top: $top_db"

  lassign [count_cells $link_db] link_cells link_slvt
  progress "pob_link: $link_slvt SLVT of $link_cells cells"
  lassign [count_cells $top_db] top_cells top_slvt partitions
  progress "pob_top: $top_slvt SLVT of $top_cells cells, $partitions partitions"
  if {$partitions != $copies} {
    fail_row partitions "the top places $partitions partitions, not $copies"
  }
  if {!$link_cells || !$top_cells} {
    fail_row cells "a database has no logic cells"
    finish
  }

  set all_cells [expr {$top_cells + $copies * $link_cells}]
  set all_slvt [expr {$top_slvt + $copies * $link_slvt}]
  judge_max "pob_link" [expr {100.0 * $link_slvt / $link_cells}] $limit % "$link_slvt of $link_cells cells"
  judge_max "pob_top own cells" [expr {100.0 * $top_slvt / $top_cells}] $limit % "$top_slvt of $top_cells cells"
  judge_max "all levels" [expr {100.0 * $all_slvt / $all_cells}] $limit % "$all_slvt of $all_cells cells, the partition counted $copies times"
}
