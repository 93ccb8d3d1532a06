# Engine fill

source flow/engine/settings.tcl
source flow/common/fill.tcl
load_stage 6_final slow
set block [ord::get_db_block]

# Clearances, in um
# Clock wires and the slowest paths keep fill further off than the kit's
# 0.42 um on their own layers, so that fill adds little to their
# capacitance. The engine's Metal2 reaches the density that M2.j asks only
# with fill at the kit's space from the clock pins' stubs, and above and
# below every kept wire (run record "Fill and density").
set fill_pin_clearance 1.0
set fill_sram_halo 1.0
set fill_clock_layers {Metal3 Metal4 Metal5 TopMetal1}
set fill_clock_clearance 1.0
set fill_path_slack 0.8
set fill_path_clearance 1.0
set top_strap_width 10.0
set top_strap_inset 0.5
set top_metal_space 3.0

fill_open $out/7_fill.keepouts

# Keep the pins reachable from the top
keep_pins $fill_pin_clearance

# Keep the SRAMs clear on their own layers
keep_blocks srams $fill_sram_halo

# Keep TopMetal2 fill inside or clear of the top's straps
# The top lays a 10 um TopMetal2 strap over each TopMetal1 supply strap,
# and a VDD strap between each VDD strap and the next VSS strap. Fill
# stays 0.5 um inside the outer straps, where the top's strap covers it,
# and the TM2Fil.c space clear of every strap. Between the two outer
# straps of a pair it stays out altogether.
set straps {}
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$bterm getNet] getName]]
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
set half [ord::microns_to_dbu [expr {$top_strap_width / 2}]]
set inset [ord::microns_to_dbu $top_strap_inset]
set reach [expr {$half + [ord::microns_to_dbu $top_metal_space]}]
set die [$block getDieArea]
foreach strap $straps next [lrange $straps 1 end] {
  lassign $strap middle net
  keep_box "top straps" TopMetal2 [expr {$middle - $reach}] [$die yMin] [expr {$middle - $half + $inset}] [$die yMax]
  set end [expr {$middle + $reach}]
  if {$net eq "VDD" && $next ne ""} {
    set end [expr {[lindex $next 0] - $half + $inset}]
  }
  keep_box "top straps" TopMetal2 [expr {$middle + $half - $inset}] [$die yMin] $end [$die yMax]
}

# Keep clock wires apart from fill
keep_nets clocks [clock_nets] $fill_clock_layers $fill_clock_clearance

# Keep the slowest paths' wires apart from fill
set ::clock_tree_built 1
read_sdc constraints/frg_engine_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final_slow.spef
keep_nets "slow paths" [slow_path_nets $fill_path_slack 2000] $fill_routing $fill_path_clearance
fill_close

# Fill and load the metal into the database
# The top routes signals on TopMetal1 over the engines, so its own
# TopMetal1 over any engine keeps the engine's fill off as drawing would.
run_fill $out/6_final.gds $out/7_fill.keepouts $out/7_fill.metal $out/7_fill_frontend.gds $fill_layers $sram \
  $::env(TOP_GDS):frg_top:TopMetal1
load_fill $out/7_fill.metal

# Save
write_db $out/7_fill.odb
write_def $out/7_fill.def
write_grounded_fill $out/7_fill_grounded.def VSS
puts "fill: wrote $out/7_fill.odb"
