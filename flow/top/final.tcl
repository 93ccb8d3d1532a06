# Top finishing

source flow/top/settings.tcl
load_stage 6_route {slow fast}
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]

# Extract and time
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/7_final.spef
read_spef $out/7_final.spef
report_checks -path_delay max -group_path_count 10 -digits 3 -corner slow > $out/reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $out/reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_final_electrical.rpt
puts [format "final: wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area

# Check the routing
detailed_route -check_only -output_drc $out/reports/7_final_drc.rpt
check_placement

# Save
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog $out/7_final.v
puts "final: wrote $out/7_final.odb"
