# Top timing ECO on the routed database

source flow/top/settings.tcl
load_stage 6_route {slow fast}
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time on the routed wires
# Each corner takes the parasitics extracted from the routing stage at its
# own RC corner, as sign-off extracts them.
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_route_$corner.spef
}
puts [format "eco: before, wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Record where every cell stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the routed wires
set old_fill [take_out_fill]
put_back_blockages
global_route -start_incremental
size_long_net_drivers
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin $eco_setup_margin
pad_bank_hold $eco_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin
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

# Fill again before detailed routing
take_out_blockages
put_back_fill $old_fill $fill_cells
global_connect
global_route -end_incremental

# Route the changes in detail
detailed_route -output_drc $out/reports/6_eco_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer TopMetal1 -droute_end_iter 64
set antennas [check_antennas -report_file $out/reports/6_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Save
write_db $out/6_eco.odb
write_def $out/6_eco.def
puts "eco: wrote $out/6_eco.odb"
