# Top layout settings

set design frg_top
set bank RM_IHPSG13_2P_512x32_c2_bm_bist
set engine frg_engine
set out $::env(TOP_OUT)
set_thread_count $::env(THREADS)
source flow/common/libraries.tcl

# Engine views
# ENGINE_VIEWS holds frg_engine.lef and one Liberty file a corner, named
# frg_engine_slow.lib and so on.
set engine_views $::env(ENGINE_VIEWS)
set engine_lef $engine_views/frg_engine.lef
set engine_libs [dict create \
  slow [list $engine_views/frg_engine_slow.lib] \
  typ [list $engine_views/frg_engine_typ.lib] \
  fast [list $engine_views/frg_engine_fast.lib]]

# Floorplan
# The die is built around the engine's outline, read from its LEF:
#   width  = west strip + 2 engines + channel + east margin
#   height = south margin + 2 engines + band + north margin
# The band holds the 2 x 2 of banks, which face a gap along the band's
# middle, with a clearance to the engines above and below.
set west_strip 100.32
set channel 60.0
set east_margin 10.08
set edge_margin 30.24
set bank_gap 80.64
set bank_clearance 20.16
set bank_channel 60.0
set engine_halo 2.0
set bank_halo 5.0

# Cell grid
set site_width 0.48
set row_height 3.78

# West pins in the parser's order, on the band's height
set west_layers {Metal3 Metal5}
set west_pitch 0.84

# North pins over the centre channel
set north_layers {Metal2 Metal4}
set north_pitch 0.96

# Power grid
# Each rail enters at five TopMetal2 taps. The edge straps run along the
# north and south edges, the outer one for the edge's own rail and the inner
# one for VSS.
set edge_strap_width 10.0
set edge_strap_space 5.0
set tap_length 20.0
set top_strap_width 10.0
set top_strap_pitch 100.0

# Routing
set signal_layers Metal1-TopMetal1
set clock_layers Metal2-Metal5

# Load the design saved by an earlier stage
proc load_stage {stage corners} {
  read_libraries $corners [list $::bank] [list $::engine_lef] \
    [dict filter $::engine_libs script {corner files} {expr {$corner in $corners}}]
  read_db $::out/$stage.odb
  set_kit_rc
}

# Read the functional constraints the way the flow wants them
proc read_top_sdc {} {
  set ::flow_scan_free 1
  read_sdc constraints/frg_top_func.sdc
}

# Report a stage's timing into its own report
proc report_stage {stage} {
  set file $::out/reports/$stage.txt
  file mkdir $::out/reports
  puts "top: timing of $stage into $file"
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 5 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
