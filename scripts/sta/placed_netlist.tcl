# Netlist and estimated SPEF of a placed level

set check_name placed_netlist
source [file join [file dirname [info script]] common.tcl]

set db [env_or STA_DB ""]
set out [env_or STA_OUT ""]
set views [env_or STA_VIEWS ""]

run_check {
  need_file $db "placed database"
  read_corner_libs ss [used_vts $db] 1
  if {$views ne ""} {
    read_liberty [need_file $views/pob_link_ss.lib "partition view"]
  }
  read_db $db
  header "layout: $db"

  # leave out cells without a timing view (taps, fill)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }

  file mkdir $out/layout $out/parasitics
  write_verilog -remove_cells $physical $out/layout/final.v
  progress "wrote $out/layout/final.v"

  # The estimate is the same at every corner, so one file is written and linked for each.
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
  file delete -force $out/parasitics/FF.spef $out/parasitics/TT.spef
  file link -symbolic $out/parasitics/FF.spef SS.spef
  file link -symbolic $out/parasitics/TT.spef SS.spef
  progress "wrote $out/parasitics/SS.spef"
  info_row netlist [file size $out/layout/final.v] "bytes"
  info_row spef [file size $out/parasitics/SS.spef] "bytes"
  row written yes "" PASS "$out"
}
