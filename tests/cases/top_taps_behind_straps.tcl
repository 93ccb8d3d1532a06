# Top taps of release 1.0

# Put the VSS taps back on the inner edge straps at their even positions,
# take away the VSS legs to the edge and close the outer straps over them,
# as release 1.0 had them. The floorplan check must fail every VSS tap.
source flow/top/settings.tcl
load_stage 4_place slow
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Remove the VSS legs that cross the outer straps' bands
set vss [$block findNet VSS]
set removed 0
foreach wire [$vss getSWires] {
  foreach shape [$wire getWires] {
    if {[$shape isVia] || [$shape getTechLayer] ne $top_layer} continue
    set y1 [ord::dbu_to_microns [$shape yMin]]
    set y2 [ord::dbu_to_microns [$shape yMax]]
    if {$y1 > 0.001 && $y2 < $die_height - 0.001} continue
    if {[ord::dbu_to_microns [$shape getDX]] > $tap_width + 0.001} continue
    odb::dbSBox_destroy $shape
    incr removed
  }
}
puts "bad: removed $removed VSS legs"

# Draw a rectangle of a supply net in microns
proc add_rect {net layer x1 y1 x2 y2} {
  odb::dbSBox_create [lindex [$net getSWires] 0] $layer \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2] STRIPE
}

# Move each VSS tap behind its outer strap and close that strap
foreach term [$vss getBTerms] {
  regexp {_(south|north)(\d+)$} [$term getName] -> edge index
  set count [expr {$edge eq "south" ? 3 : 2}]
  set x [expr {$die_width * (2 * $index + 1) / (2.0 * $count)}]
  if {$edge eq "south"} {
    set rail VDD_SW
    set outer [list 0.0 $edge_strap_width]
    set inner [list [expr {$edge_strap_width + $edge_strap_space}] [expr {2 * $edge_strap_width + $edge_strap_space}]]
  } else {
    set rail VDD
    set outer [list [expr {$die_height - $edge_strap_width}] $die_height]
    set inner [list [expr {$die_height - 2 * $edge_strap_width - $edge_strap_space}] [expr {$die_height - $edge_strap_width - $edge_strap_space}]]
  }
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set old_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $top_layer \
    [ord::microns_to_dbu [expr {$x - $tap_width / 2}]] [ord::microns_to_dbu [lindex $inner 0]] \
    [ord::microns_to_dbu [expr {$x + $tap_width / 2}]] [ord::microns_to_dbu [lindex $inner 1]]
  add_rect [$block findNet $rail] $top_layer [expr {$old_x - $tap_width / 2 - $edge_strap_space}] [lindex $outer 0] \
    [expr {$old_x + $tap_width / 2 + $edge_strap_space}] [lindex $outer 1]
  puts "bad: [$term getName] moved behind the $rail strap at [format %.2f $x]"
}

file mkdir $out/bad_taps
write_db $out/bad_taps/4_place.odb
puts "bad: wrote $out/bad_taps/4_place.odb"
