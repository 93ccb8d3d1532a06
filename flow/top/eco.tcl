# Top timing ECO

source flow/top/settings.tcl
load_stage 7_final {slow fast}
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time on the sign-off run's parasitics where they exist
# ECO_SPEF names a folder with one file a corner (slow.spef, fast.spef).
# Without it the stage extracts its own.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
}
puts [format "eco: before, wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Record where every cell stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the routed wires
remove_fillers
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
guard_ports
detailed_placement

# Drop the wires of every net whose cells changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changes in detail and fill again
detailed_route -output_drc $out/reports/8_eco_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer TopMetal1 -droute_end_iter 64
filler_placement $fill_cells
global_connect

# Time the result
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
puts [format "eco: after, wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -digits 3 -corner slow > $out/reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $out/reports/8_eco_hold.rpt

# Save
write_db $out/8_eco.odb
write_def $out/8_eco.def
write_verilog $out/8_eco.v
puts "eco: wrote $out/8_eco.odb"
