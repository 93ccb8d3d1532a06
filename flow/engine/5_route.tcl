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

# Guard the long nets into the SRAMs
# Sign-off's antenna check charges an SRAM input with the metal that meets
# the pin on the pin's own layer before any layer above it, where the
# router's check walks the same wires in another order: on a net of about
# 430 um into A_ADDR[3] the one read a ratio of 202 against the limit of
# 200 and the other 106. A diode goes beside each SRAM input whose net
# spans more than 200 um (half the perimeter of its pins' box).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= 200.0} continue
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
global_route -end_incremental
puts "route: $diodes diodes beside SRAM inputs on nets over 200 um"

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
