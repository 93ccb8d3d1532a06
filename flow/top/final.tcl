# Top finishing

source flow/top/settings.tcl
load_stage 6_eco slow
report_design_area

# Check the routing
detailed_route -check_only -output_drc $out/reports/7_final_drc.rpt
check_placement

# Save
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog $out/7_final.v
puts "final: wrote $out/7_final.odb"
