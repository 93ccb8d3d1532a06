# Synthesis of the top with the engines kept as boxes

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth_top: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc maybe {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set top [need SYNTH_TOP]
set files [need SYNTH_FILES]
set sdc [need SYNTH_SDC]
set out [need SYNTH_OUT]
set threads [need THREADS]
set macros [maybe SYNTH_MACROS]
set boxes [maybe SYNTH_BOXES]
set box_libs [maybe SYNTH_BOX_LIBS]
set box_lefs [maybe SYNTH_BOX_LEFS]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out $out/reports

puts "synth_top: $top, [llength $files] files, boxes $boxes, $threads threads"
set_thread_count $threads

# Read the slow corner, macros and boxes last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [lsort -unique $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $box_libs {
  if {![file exists $lib]} {
    puts stderr "synth_top: no view $lib"
    exit 1
  }
  read_liberty $lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [lsort -unique $macros] {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}
foreach lef $box_lefs {
  read_lef -library $lef
}

# Keep to cells that scan and layout expect
# Registers map to sg13g2_dfrbp_1 for the scan swap, and clock gates come
# only from the wrapper instances.
set_dont_use [list sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* \
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_buf_16 sg13g2_inv_16]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_clock_gating -off

# Keep registers by name for the RTL comparison
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Elaborate with each box as an instance
foreach box $boxes {
  read_rtl -blackbox $box
}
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
puts "synth_top: wrote $out/synth.v"
