# Engine routing

source flow/engine/settings.tcl
load_stage 4_cts {slow fast}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Route globally and repair on its wires
global_route -verbose -congestion_report_file $out/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "global route: wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Protect gates against antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# Fill the rows with decap and fill, before detailed routing
filler_placement $fill_cells
global_connect

# Route in detail
detailed_route -output_drc $out/reports/5_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -droute_end_iter 64
set antennas [check_antennas -report_file $out/reports/5_route_antenna.rpt]
puts "route: $antennas antenna violations"

# Save
write_db $out/5_route.odb
