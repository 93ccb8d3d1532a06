# Engine placement

source flow/engine/settings.tcl
load_stage 2_grid slow
read_flow_sdc

# Place globally
global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

# Stitch four chains by location
set scan_twin sg13g2_sdfrbp_1
set scan_chains 4
set scan_avoid_end {*sync*first*}
source flow/common/scan_stitch.tcl

# Buffer ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement

# Route globally for the congestion map
global_route -verbose -congestion_report_file $out/reports/3_place_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 3 > $out/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/reports/3_place_hold.rpt
report_checks -path_delay max -slack_max 0.0 -group_path_count 50 -format end > $out/reports/3_place_failing.rpt
puts [format "place: wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area

# Check what CI holds the flow to
set check_stage place
set check_sdc constraints/frg_engine_func.sdc
source flow/common/stage_checks.tcl

# Save
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
