# Engine layout settings

set design frg_engine
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set out $::env(ENGINE_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)
source flow/common/libraries.tcl

# Floorplan
# The outline was sized from the netlist at 52% utilization until the RTL
# freeze and is now fixed at the 180 rows of that derivation, since the
# top's floorplan, pins and supply taps are built around it. Later RTL
# changes fill it further; the floorplan stage reports by how much.
set utilization 0.52
set frozen_rows 180
set tree_and_repair_growth 1.13
set pin_track_share 0.45
set sram_halo 5.0
set edge_x 1.92
set edge_y 3.78

# Placement
set place_density 0.60

# Clock tree and repair
set tree_skew 0.15
set sram_clock_buffer sg13g2_buf_16
set sram_clock_stages 2
set sram_clock_foot 200.0
set hold_margin 0.05

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Row fill: decap cells, widest first, and plain fill only in what is left
# of a gap, which is narrower than sg13g2_decap_4's four sites. The fill
# goes in before detailed routing, so the router sees the decap cells'
# Metal1; the run record "Decoupling" gives the DRC of both levels so.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Keep repair to the cells that the design plans for
# Registers stay the scan flop that the floorplan stage swapped in, clock
# gates and latches come only from the RTL's wrappers, and tristate and
# hold cells have no use here. Diodes, decap and fill go in only where
# the flow places them.
proc set_flow_cells {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_*
    sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
}

# Read the constraints with the test pins free
# Repair then sees the scan paths as well, at the functional period.
proc read_flow_sdc {} {
  read_sdc constraints/frg_engine_func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

# Load the design saved by an earlier stage
proc load_stage {stage corners} {
  read_libraries $corners [list $::sram]
  read_db $::out/$stage.odb
  set_kit_rc
  set_flow_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer share} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}
