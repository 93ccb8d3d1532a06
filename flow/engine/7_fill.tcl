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
# below every kept wire.
set fill_pin_clearance 1.0
set fill_sram_halo 1.0
set fill_clock_layers {Metal3 Metal4 Metal5 TopMetal1}
set fill_clock_clearance 1.0
set fill_path_slack 0.8
set fill_path_clearance 1.0

# Lay the top's TopMetal2 straps in the engine
# The top lays a 10 um TopMetal2 strap over each TopMetal1 supply strap and
# joins the two by a TopVia2 array over the whole TopMetal1 strap (cuts of
# 0.9 um at 1.96 um, 0.5 um of metal round them). The engine draws the
# same straps and arrays on its own nets, so that its TopMetal2 meets TM2.c
# without fill. In the top both lie on the same nets and coincide.
set top_strap_width 10.0
proc top_via {net box} {
  set cut 900
  set space 1060
  set enclosure 500
  set columns [expr {([$box getDX] - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {([$box getDY] - 2 * $enclosure + $space) / ($cut + $space)}]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "top_via2_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    foreach rule [$tech getViaGenerateRules] {
      for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        if {[[[$rule getViaLayerRule $index] getLayer] getName] eq "TopVia2"} {
          $via setViaGenerateRule $rule
        }
      }
    }
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  return $via
}
set die [$block getDieArea]
set half [expr {[ord::microns_to_dbu $top_strap_width] / 2}]
set tallest {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![$net isSpecial]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      set key [list [$net getName] [$box xMin] [$box xMax]]
      if {![dict exists $tallest $key] || [$box getDY] > [[dict get $tallest $key] getDY]} {
        dict set tallest $key $box
      }
    }
  }
}
dict for {key box} $tallest {
  set net [$block findNet [lindex $key 0]]
  set wire [odb::dbSWire_create $net ROUTED]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer TopMetal2] \
    [expr {$middle - $half}] [$die yMin] [expr {$middle + $half}] [$die yMax] STRIPE
  odb::dbSBox_create $wire [top_via $net $box] $middle [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
}
puts "fill: [dict size $tallest] TopMetal2 straps over the supply straps"

fill_open $out/7_fill.keepouts

# Keep the pins reachable from the top
keep_pins $fill_pin_clearance

# Keep the SRAMs clear on their own layers
keep_blocks srams $fill_sram_halo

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
# Fill every layer that the density rules count but TopMetal2, which over
# the engine holds the top's straps
run_fill $out/6_final.gds $out/7_fill.keepouts $out/7_fill.metal $out/7_fill_frontend.gds \
  [lsearch -all -inline -not $fill_layers TopMetal2] $sram
load_fill $out/7_fill.metal

# Save
write_db $out/7_fill.odb
write_def $out/7_fill.def
write_grounded_fill $out/7_fill_grounded.def VSS
puts "fill: wrote $out/7_fill.odb"
