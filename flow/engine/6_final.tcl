# Engine finishing

source flow/engine/settings.tcl
load_stage 5_route slow
report_design_area

# Check the routing
detailed_route -check_only -output_drc $out/reports/6_final_drc.rpt
check_placement

# Save
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
