# Power grid

source [file join [file dirname [info script]] setup.tcl]

read_db $build/scan.odb
set block [ord::get_db_block]

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "pob_link"} {

  # build the partition grid
  # The M5 straps stand 2.7 um apart, half the top's pitch, because the rails between them carry the
  # drop: at 5.4 um the port drivers along the north edge read 0.9% against the partition's 0.5%.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

} else {

  # build the top grid
  # M7 straps stand in the two thirds of each 9.6 um pitch that the fabric blockages leave free.
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  # The first pair of M6 straps lies wholly inside the 1.08 um port-buffer strip under the partitions
  # (VSS 1.206 to 1.494 um, VDD 1.590 to 1.878 um), so that the strip's rails meet the M5 straps over it
  # every 5.4 um and the M7 straps every 9.6 um. At an offset of 0.513 um the VDD strap came within 39 nm
  # of the partitions' edge and was cut under them to a 32 nm sliver, 74 M5 to M6 vias were left out
  # (PDN-0110), and the strip's VDD rails were fed only from the channels: 7.44% static drop against
  # 1.5% at its east end (so-top-5).
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.27
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 9.6 -offset 4.8 -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Space the V6 cuts 45 nm apart or more, as the deck's V6 spacing rule wants.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  # connect the partitions
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pob_link -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

  # ring the SRAMs
  define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} \
    -cells {fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64}
  add_pdn_ring -grid srams -layers {M4 M5} -widths 0.216 -spacings 0.12 -core_offsets 0.48
  add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

# check supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    stage_fail "supply $net is not connected: $result"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected > 0} {
  stage_fail "$unconnected supply pins are unconnected"
}
puts "supplies: VDD and VSS connected"

write_db $build/pdn.odb
puts "power grid: wrote $build/pdn.odb"
