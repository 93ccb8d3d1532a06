# Engine layout settings

set design frg_engine
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set out $::env(ENGINE_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)
source flow/common/libraries.tcl

# Floorplan
set utilization 0.52
set tree_and_repair_growth 1.19
set pin_track_share 0.45
set sram_halo 5.0
set edge_x 1.92
set edge_y 3.78

# Placement
set place_density 0.60

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Load the design saved by an earlier stage
proc load_stage {stage corners} {
  read_libraries $corners [list $::sram]
  read_db $::out/$stage.odb
  set_kit_rc
}
