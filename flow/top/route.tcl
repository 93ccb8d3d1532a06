# Top routing

source flow/top/settings.tcl
load_stage 5_cts {slow fast}
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Protect the nets across the engines' edges against antennas
# The engine's abstract gives the gate area behind each input, but nothing
# of the engine's own wiring to it. A diode goes beside each engine input
# pin, and beside each clamp gate that an engine output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places [$iterm getBBox]
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && [$load isInputSignal]} {
          lappend places [[$load getInst] getBBox]
        }
      }
    }
    # Lift the clamp nets' buffer guard while the diodes join them
    set guarded [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach box $places {
      set diode [odb::dbInst_create $block $diode_master "engine_diode_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diodes
    }
    $net setDoNotTouch $guarded
  }
}
global_connect
detailed_placement
puts "route: $diodes diodes beside the engines' pins"

# Route globally and repair on its wires
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set tree_report $out/reports/6_route_congestion_tree.rpt
set repair_report $out/reports/6_route_congestion.rpt
file delete -force $tree_report $repair_report
global_route -verbose -congestion_report_file $tree_report
write_guides $out/reports/6_route_tree.guide

# Keep the tree's congestion report apart
# The incremental route after repair writes its own report under the same
# name.
if {[file exists $tree_report]} {
  file copy -force $tree_report $tree_report.keep
}
estimate_parasitics -global_routing
global_route -start_incremental
size_long_net_drivers
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.0
pad_bank_hold $hold_margin
repair_timing -hold -hold_margin $hold_margin
guard_ports
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "global route: wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
if {[file exists $tree_report]} {
  file rename -force $tree_report $repair_report
}
if {[file exists $tree_report.keep]} {
  file rename -force $tree_report.keep $tree_report
}
report_design_area

# Stop after the global route for a floorplan trial
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  write_db $out/6_groute.odb
  puts "route: wrote $out/6_groute.odb, global route only"
  exit 0
}

# Protect gates against antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# Fill the rows with decap and fill, before detailed routing
take_out_blockages
filler_placement $fill_cells
global_connect

# Route in detail
detailed_route -output_drc $out/reports/6_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer TopMetal1 -droute_end_iter 64
set antennas [check_antennas -report_file $out/reports/6_route_antenna.rpt]
puts "route: $antennas antenna violations"

# Save
write_db $out/6_route.odb
write_def $out/6_route.def
puts "route: wrote $out/6_route.odb"
