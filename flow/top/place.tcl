# Top placement

source flow/top/settings.tcl
load_stage 3_grid slow
source $out/plan.tcl
read_top_sdc
set block [ord::get_db_block]

# Find the clamp behind each engine output
# A clamp is the gate of a u_clamp instance that an engine output pin
# drives. Its input net is kept free of buffers.
set clamps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$gate eq $inst || ![string match u_clamp* [$gate getName]]} continue
      set box [$iterm getBBox]
      lappend clamps [list $gate [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
      set_dont_touch [$net getName]
    }
  }
}
puts "place: [llength $clamps] clamps behind engine outputs"

# Place each clamp on the rows nearest its engine pin
# Rows fill outwards from the engine's edge. A clamp that finds its spot
# taken moves to the next row, and after three rows along the row.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [[$row getSite] getWidth]
  lappend rows [list $y $x [expr {$x + $site * [$row getSiteCount]}] [$row getOrient] $row]
}
set site_dbu [ord::microns_to_dbu $site_width]
set taken {}
foreach clamp [lsort -integer -index 1 $clamps] {
  lassign $clamp gate pin_x inst
  set width [[$gate getMaster] getWidth]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set near [expr {[$box yMin] - [ord::microns_to_dbu $macro_halo]}]
    set candidates [lsort -integer -decreasing -index 0 [lmap row $rows {
      if {[lindex $row 0] + [ord::microns_to_dbu $row_height] > $near} continue
      if {$pin_x < [lindex $row 1] || $pin_x > [lindex $row 2]} continue
      set row
    }]]
  } else {
    set near [expr {[$box yMax] + [ord::microns_to_dbu $macro_halo]}]
    set candidates [lsort -integer -index 0 [lmap row $rows {
      if {[lindex $row 0] < $near} continue
      if {$pin_x < [lindex $row 1] || $pin_x > [lindex $row 2]} continue
      set row
    }]]
  }
  set placed 0
  for {set shift 0} {!$placed && $shift < 200} {incr shift} {
    foreach row [lrange $candidates 0 2] {
      lassign $row y left right orient
      set x [expr {$left + (($pin_x - $width / 2 - $left) / $site_dbu + $shift) * $site_dbu}]
      set clash 0
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clash 1
          break
        }
      }
      if {$clash || $x + $width > $right} continue
      dict lappend taken $y [list $x [expr {$x + $width}]]
      $gate setOrient $orient
      $gate setLocation $x $y
      $gate setPlacementStatus FIRM
      set placed 1
      break
    }
  }
  if {!$placed} {
    puts stderr "place: no room beside [$inst getName] for [$gate getName]"
    exit 1
  }
}

# Keep cells out of the north channel
# The channel carries the 161 AXI, test, clock and reset pin nets from the
# north edge down to the band. The placer filled it with the logic behind
# those pins, whose own wires took the same vertical tracks, and global
# routing overflowed along the whole channel. The south channel carries no
# pins and keeps its rows, since the logic placed there would otherwise
# crowd the band's centre.
set channel_left [expr {$west_strip + $engine_width}]
set channel_right [expr {$channel_left + $channel}]
create_blockage -region [list $channel_left [expr {$band_bottom + $band}] $channel_right $die_height]
puts "place: north channel from x $channel_left to $channel_right kept free of cells"

# Place globally
global_placement -timing_driven -routability_driven -density $place_density -random_seed 1

# Stitch the chains
source flow/top/scan.tcl

# Build the reset trees
build_reset_trees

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
# The capacity reductions are those of the routing stage, so that the map
# foretells its overflow.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $out/reports/4_place_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 3 > $out/reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/reports/4_place_hold.rpt
report_checks -path_delay max -slack_max 0.0 -group_path_count 50 -format end > $out/reports/4_place_failing.rpt
puts [format "place: wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area

# Save
write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v
puts "place: wrote $out/4_place.odb"

# Check what CI holds the flow to
set check_stage place
set check_sdc constraints/frg_top_func.sdc
source flow/common/stage_checks.tcl
