# Link partition synthesis check

yosys -import

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(LINK_SYNTH_DIR)
set sources $::env(LINK_SOURCES)
set depth $::env(LINK_EB_DEPTH)
set seq_lib $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs [list \
  $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*]

# Print one row per unit from a stat report: cells and flip-flops.
proc unit_table {report title} {
  set rows {}
  set unit ""
  set cells 0
  set flops 0
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^=== (\S+) ===} $line -> name]} {
      if {$unit ne ""} { lappend rows [list $unit $cells $flops] }
      set unit [lindex [split $name "\$"] end]
      set cells 0
      set flops 0
    } elseif {[regexp {^\s+(\d+) cells$} $line -> count]} {
      set cells $count
    } elseif {[regexp {^\s+(\d+)\s+(\S*DFF\S*)$} $line -> count type]} {
      incr flops $count
    } elseif {[regexp {design hierarchy} $line]} {
      break
    }
  }
  close $handle
  if {$unit ne ""} { lappend rows [list $unit $cells $flops] }
  puts "$title"
  puts [format "  %-34s %8s %8s" unit cells flops]
  set total_cells 0
  set total_flops 0
  foreach row $rows {
    puts [format "  %-34s %8d %8d" {*}$row]
    incr total_cells [lindex $row 1]
    incr total_flops [lindex $row 2]
  }
  puts [format "  %-34s %8d %8d" total $total_cells $total_flops]
}

# read the design
puts "link_synth: reading the RTL at EB_DEPTH $depth"
read_liberty -lib $seq_lib
read_slang {*}$sources --top pob_link --keep-hierarchy -G EB_DEPTH=$depth

# keep one level of hierarchy per unit
hierarchy -top pob_link
setattr -mod -set keep_hierarchy 1 pob_link_lane* pob_link_deskew* pob_link_decode* pob_link_rdc* pob_link_tx*
flatten

# generic synthesis
puts "link_synth: generic synthesis"
synth -top pob_link
tee -q -o $out/generic_stat.txt stat
check -assert

# map to the ASAP7 LVT cells at the slow corner
puts "link_synth: mapping to ASAP7 LVT"
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $seq_lib {*}$dont_use_args
set liberty_args {}
foreach lib $logic_libs { lappend liberty_args -liberty $lib }
abc {*}$liberty_args {*}$dont_use_args
opt_clean
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -q -o $out/asap7_stat.txt stat
write_verilog -noattr $out/pob_link_asap7.v

unit_table $out/generic_stat.txt "generic cells per unit at EB_DEPTH $depth"
unit_table $out/asap7_stat.txt "ASAP7 LVT cells per unit at EB_DEPTH $depth"
