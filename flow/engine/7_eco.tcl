# Engine ECO on the routed database

source flow/engine/settings.tcl
load_stage 6_final {slow fast}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final_$corner.spef
}
set block [ord::get_db_block]

# Open the routing for an incremental round
remove_fillers
global_route -start_incremental

# Apply the change, if one is given
# An ECO script edits the database with OpenROAD's own commands; its nets
# are rerouted with everything that the repair below touches.
if {[info exists ::env(ENGINE_ECO)] && $::env(ENGINE_ECO) ne ""} {
  puts "eco: applying $::env(ENGINE_ECO)"
  source $::env(ENGINE_ECO)
}

# Repair on the extracted wires, moving only new and resized cells
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Fill again before detailed routing, so the router sees the decap cells,
# and reroute what changed
filler_placement $fill_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $out/reports/7_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
puts [format "eco: wns %.3f ns, worst hold %.3f ns on the old extraction" [worst_slack -max] [worst_slack -min]]

# Save
write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog $out/7_eco.v
