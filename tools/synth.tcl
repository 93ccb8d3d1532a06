# Synthesis of one level

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth: $name is not set"
    exit 1
  }
  return $::env($name)
}

set top [need SYNTH_TOP]
set files [need SYNTH_FILES]
set sdc [need SYNTH_SDC]
set out [need SYNTH_OUT]
set threads [need THREADS]
set macros ""
if {[info exists ::env(SYNTH_MACROS)]} {
  set macros $::env(SYNTH_MACROS)
}
set resets ""
if {[info exists ::env(SYNTH_RESETS)]} {
  set resets $::env(SYNTH_RESETS)
}
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out $out/reports

puts "synth: $top, [llength $files] files, [llength $macros] macro kinds, $threads threads"
set_thread_count $threads

# Read the slow corner, macros last
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [lsort -unique $macros] {
  read_liberty $kit/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef
foreach macro [lsort -unique $macros] {
  read_lef -library $kit/lef/$macro.lef
}

# Keep to cells that scan and layout expect
# Every register becomes sg13g2_dfrbp_1, which the floorplan stage swaps for
# its scan twin. Clock gates come only from the RTL's wrapper instances.
set_dont_use [list sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* \
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_buf_16 sg13g2_inv_16]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_clock_gating -off

# Keep registers by name for the RTL comparison
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$resets ne ""} {
  set_reset_inputs $resets
}

# Elaborate
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Map
synthesize -stages $out/stages
write_netlist $out/synth.v

# Report
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_wns -max > $out/reports/wns.txt
report_tns -max >> $out/reports/wns.txt
write_register_record $out/reports/registers.tsv
puts "synth: wrote $out/synth.v"
