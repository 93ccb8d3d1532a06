# Top power grid

source flow/top/settings.tcl
load_stage 2_pins {slow}
source $out/plan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Make the supply nets
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Join the engines to the switched rail
# Their rules come first, because the first rule that fits a pin wins.
set engine_master [[ord::get_db] findMaster $engine]
foreach mterm [$engine_master getMTerms] {
  switch [$mterm getSigType] {
    POWER {
      add_global_connection -net VDD_SW -inst_pattern {^u_engine[0-3]$} -pin_pattern "^[$mterm getName]\$" -power
    }
    GROUND {
      add_global_connection -net VSS -inst_pattern {^u_engine[0-3]$} -pin_pattern "^[$mterm getName]\$" -ground
    }
  }
}

# Join cells and banks to the always-on rail
add_global_connection -net VDD -pin_pattern {^(VDD|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|VSS!)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# List an engine's TopMetal1 supply straps as {left bottom right top net}
proc supply_straps {inst} {
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set height [ord::dbu_to_microns [$box getDY]]
  set orientation [$inst getOrient]
  set straps {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        set x1 [expr {$left + [ord::dbu_to_microns [$shape xMin]]}]
        set x2 [expr {$left + [ord::dbu_to_microns [$shape xMax]]}]
        set y1 [ord::dbu_to_microns [$shape yMin]]
        set y2 [ord::dbu_to_microns [$shape yMax]]
        switch $orientation {
          R0 { lappend straps [list $x1 [expr {$bottom + $y1}] $x2 [expr {$bottom + $y2}] [$net getName]] }
          MX { lappend straps [list $x1 [expr {$bottom + $height - $y2}] $x2 [expr {$bottom + $height - $y1}] [$net getName]] }
          default { error "top: [$inst getName] is placed $orientation, only R0 and MX are planned" }
        }
      }
    }
  }
  # Keep the tallest shape of each strap
  set tallest {}
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2 net
    set key [list $x1 $x2 $net]
    if {![dict exists $tallest $key] || $y2 - $y1 > [tcl::mathop::- {*}[lreverse [dict get $tallest $key]]]} {
      dict set tallest $key [list $y1 $y2]
    }
  }
  set result {}
  dict for {key span} $tallest {
    lassign $key x1 x2 net
    lassign $span y1 y2
    lappend result [list $x1 $y1 $x2 $y2 $net]
  }
  lsort -real -index 0 $result
}

# Draw a supply rectangle in microns
proc add_rect {net layer x1 y1 x2 y2} {
  set wire [lindex [$net getSWires] 0]
  if {$wire eq ""} {
    set wire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2] STRIPE
}

# Find the technology's rule for TopVia2 arrays
proc top_via_rule {} {
  foreach rule [[ord::get_db_tech] getViaGenerateRules] {
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
      if {[[[$rule getViaLayerRule $index] getLayer] getName] eq "TopVia2"} {
        return $rule
      }
    }
  }
  error "top: the technology has no rule for TopVia2 arrays"
}

# Join TopMetal1 and TopMetal2 over an overlap in microns
# Cuts are 0.9 um at a 1.96 um pitch with 0.5 um of metal around them.
proc add_top_via {net x1 y1 x2 y2} {
  set cut 900
  set space 1060
  set enclosure 500
  set width [expr {[ord::microns_to_dbu $x2] - [ord::microns_to_dbu $x1]}]
  set height [expr {[ord::microns_to_dbu $y2] - [ord::microns_to_dbu $y1]}]
  set columns [expr {($width - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    error "top: overlap [list $x1 $y1 $x2 $y2] of [$net getName] is too small for a via"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name "top_via2_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [top_via_rule]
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
  set x [expr {([ord::microns_to_dbu $x1] + [ord::microns_to_dbu $x2]) / 2}]
  set y [expr {([ord::microns_to_dbu $y1] + [ord::microns_to_dbu $y2]) / 2}]
  odb::dbSBox_create [lindex [$net getSWires] 0] $via $x $y STRIPE
}

# Plan the TopMetal2 straps over each engine column
# VDD_SW and VSS lie on the engine's own straps, VDD in the gap after each
# VDD_SW strap. Each is a little wider than the strap under it.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine} continue
  dict lappend columns [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst
}
set verticals {}
set engine_joins {}
dict for {x insts} $columns {
  foreach inst $insts {
    foreach strap [supply_straps $inst] {
      lappend engine_joins $strap
    }
  }
  set straps [supply_straps [lindex $insts 0]]
  puts "top: [llength $straps] supply straps over the column at $x"
  foreach strap $straps next [lrange $straps 1 end] {
    lassign $strap left - right - net
    set middle [expr {($left + $right) / 2}]
    lappend verticals [list [expr {$middle - $top_strap_width / 2}] [expr {$middle + $top_strap_width / 2}] $net]
    if {$net ne "VDD_SW" || $next eq ""} continue
    set gap_left [expr {$middle + $top_strap_width / 2 + $edge_strap_space}]
    set gap_right [expr {([lindex $next 0] + [lindex $next 2]) / 2 - $top_strap_width / 2 - $edge_strap_space}]
    if {$gap_right - $gap_left < $top_strap_width} continue
    set middle [expr {($gap_left + $gap_right) / 2}]
    lappend verticals [list [expr {$middle - $top_strap_width / 2}] [expr {$middle + $top_strap_width / 2}] VDD]
  }
}

# Choose the pattern of the top's own TopMetal1 grid
# It repeats at the engine's strap pitch with one VSS and one VDD strap.
# Under each VSS or VDD strap above it, it may hold a strap of the same net
# on the same centre line, which is then joined along its length, or nothing
# within spacing, so that a TopMetal1 finger can land there. Patterns that
# line up with a column's straps are tried first, then every offset.
set first_column [lindex [dict keys $columns] 0]
set same_net [lmap strap $verticals {
  lassign $strap left right net
  if {$net ne "VSS" || $left < $first_column || $left > $first_column + $engine_width} continue
  expr {($left + $right) / 2}
}]
set own_pitch [expr {[lindex $same_net 1] - [lindex $same_net 0]}]
proc circular {a b pitch} {
  set d [expr {fmod(abs($a - $b), $pitch)}]
  expr {min($d, $pitch - $d)}
}
set candidates {}
dict for {x insts} $columns {
  set centres {}
  foreach strap $verticals {
    lassign $strap left right net
    if {$net eq "VDD_SW" || [dict exists $centres $net] || $left < $x || $left > $x + $engine_width} continue
    dict set centres $net [expr {($left + $right) / 2}]
  }
  lappend candidates [list [dict get $centres VSS] [dict get $centres VDD]]
}
for {set offset 0.0} {$offset < $own_pitch} {set offset [expr {$offset + $site_width}]} {
  lappend candidates [list $offset [expr {$offset + $own_pitch / 2}]]
}
set reach [expr {$top_strap_width / 2 + $own_strap_width / 2 + 1.64}]
set pattern ""
foreach candidate $candidates {
  lassign $candidate own_vss own_vdd
  set clear 1
  foreach strap $verticals {
    lassign $strap left right net
    if {$net eq "VDD_SW"} continue
    set centre [expr {($left + $right) / 2}]
    foreach {own_net own_centre} [list VSS $own_vss VDD $own_vdd] {
      set distance [circular $centre $own_centre $own_pitch]
      if {$distance < 0.01 && $own_net eq $net} continue
      if {$distance < $reach} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set pattern $candidate
    break
  }
}
if {$pattern eq ""} {
  puts stderr "top: no pattern of the own TopMetal1 grid clears the straps above it"
  exit 1
}
lassign $pattern own_vss own_vdd
set own_vss [expr {fmod($own_vss, $own_pitch)}]
set own_gap [expr {fmod($own_vdd - $own_vss + $own_pitch, $own_pitch)}]
puts [format "top: own TopMetal1 grid at pitch %.2f, VSS at %.2f, VDD %.2f further" $own_pitch $own_vss $own_gap]

# Build the rails and the top's own grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
if {$own_gap <= $own_pitch / 2} {
  add_pdn_stripe -grid top -layer TopMetal1 -nets {VSS VDD} -width $own_strap_width \
    -spacing [expr {$own_gap - $own_strap_width}] -pitch $own_pitch -offset $own_vss
} else {
  add_pdn_stripe -grid top -layer TopMetal1 -nets {VDD VSS} -width $own_strap_width \
    -spacing [expr {$own_pitch - $own_gap - $own_strap_width}] -pitch $own_pitch \
    -offset [expr {fmod($own_vss + $own_gap, $own_pitch)}]
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Cross the banks' Metal4 supply pins with Metal5
define_pdn_grid -name banks -macro -cells $bank
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Collect the own grid's TopMetal1 straps as {left bottom right top net}
set own {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
      lappend own [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
        [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]] $name]
    }
  }
}

# Lay the inner edge straps
# South: VDD_SW outside, VSS inside. North: VDD outside, VSS inside. The
# outer straps follow once the taps are placed.
set core_bottom $edge_margin
set core_top [expr {$die_height - $edge_margin}]
set outer_south [list 0.0 $edge_strap_width]
set inner_south [list [expr {$edge_strap_width + $edge_strap_space}] [expr {2 * $edge_strap_width + $edge_strap_space}]]
set outer_north [list [expr {$die_height - $edge_strap_width}] $die_height]
set inner_north [list [expr {$die_height - 2 * $edge_strap_width - $edge_strap_space}] [expr {$die_height - $edge_strap_width - $edge_strap_space}]]
add_rect [$block findNet VSS] TopMetal2 0.0 [lindex $inner_south 0] $die_width [lindex $inner_south 1]
add_rect [$block findNet VSS] TopMetal2 0.0 [lindex $inner_north 0] $die_width [lindex $inner_north 1]

# Lay the TopMetal2 straps and their ends at the edges
# VSS runs from inner strap to inner strap. VDD_SW starts past the south
# inner strap and VDD past the north one, each joined to its outer strap by
# a TopMetal1 jumper under the inner strap.
set band_top [expr {$band_bottom + $band}]
set landing [expr {$edge_strap_width + 2 * $edge_strap_space + $edge_strap_width}]
set jumper_end [expr {$core_bottom - 2.0}]
foreach vertical $verticals {
  lassign $vertical left right name
  set net [$block findNet $name]
  switch $name {
    VSS {
      add_rect $net TopMetal2 $left [lindex $inner_south 0] $right [lindex $inner_north 1]
    }
    VDD_SW {
      add_rect $net TopMetal2 $left $landing $right $core_top
      add_rect $net TopMetal1 $left 0.5 $right $jumper_end
      add_top_via $net $left 0.5 $right [lindex $outer_south 1]
      add_top_via $net $left $landing $right $jumper_end
    }
    VDD {
      add_rect $net TopMetal2 $left $band_bottom $right [expr {$die_height - $landing}]
      add_rect $net TopMetal1 $left [expr {$die_height - $jumper_end}] $right [expr {$die_height - 0.5}]
      add_top_via $net $left [lindex $outer_north 0] $right [expr {$die_height - 0.5}]
      add_top_via $net $left [expr {$die_height - $jumper_end}] $right [expr {$die_height - $landing}]
    }
  }
}

# Join the TopMetal2 straps to the engines' straps along their length
foreach strap $engine_joins {
  lassign $strap x1 y1 x2 y2 name
  add_top_via [$block findNet $name] $x1 $y1 $x2 $y2
}

# Take the own grid's full-height straps to the edge straps
# These stand in the west strip and the channel. VSS meets both inner
# straps. VDD meets the north outer strap, crossing the inner one.
foreach strap $own {
  lassign $strap x1 y1 x2 y2 name
  if {$y1 > $core_bottom + $edge_margin || $y2 < $core_top - $edge_margin} continue
  set net [$block findNet $name]
  if {$name eq "VSS"} {
    add_rect $net TopMetal1 $x1 [lindex $inner_south 0] $x2 $y1
    add_rect $net TopMetal1 $x1 $y2 $x2 [lindex $inner_north 1]
    add_top_via $net $x1 {*}[lindex $inner_south 0] $x2 [lindex $inner_south 1]
    add_top_via $net $x1 [lindex $inner_north 0] $x2 [lindex $inner_north 1]
  } else {
    add_rect $net TopMetal1 $x1 $y2 $x2 [expr {$die_height - 0.5}]
    add_top_via $net $x1 [lindex $outer_north 0] $x2 [expr {$die_height - 0.5}]
  }
}

# Find the TopMetal1 shapes that cross a band along an edge
proc blocked_spans {y1 y2 {own_net ""}} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getName] eq $own_net} continue
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {[ord::dbu_to_microns [$shape yMax]] <= $y1 || [ord::dbu_to_microns [$shape yMin]] >= $y2} continue
        lappend spans [list [expr {[ord::dbu_to_microns [$shape xMin]] - 2.0}] [expr {[ord::dbu_to_microns [$shape xMax]] + 2.0}]]
      }
    }
  }
  lsort -real -index 0 $spans
}

# Place the taps
# Five a rail, spread evenly along their edges: VDD on the north and VDD_SW
# on the south outer strap, VSS three on the south and two on the north
# edge. A VSS tap crosses the outer strap's band to reach the edge, so the
# outer strap is broken there. The break must clear the other rail's taps
# and every TopMetal1 jumper or strap end that meets the outer strap from
# below, whose via array needs the strap above it. A VSS tap that does not
# clear them moves to the nearest position that does, east on a tie.
proc even_positions {count} {
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$::die_width * (2 * $index + 1) / (2.0 * $count)}]
  }
  return $positions
}
proc clear_position {wanted obstacles half} {
  set candidates [list $wanted]
  foreach obstacle $obstacles {
    lassign $obstacle left right
    lappend candidates [expr {$left - $half}] [expr {$right + $half}]
  }
  set best ""
  foreach x $candidates {
    if {$x - $half < 0.5 || $x + $half > $::die_width - 0.5} continue
    set clear 1
    foreach obstacle $obstacles {
      lassign $obstacle left right
      if {$x - $half < $right - 1e-6 && $x + $half > $left + 1e-6} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [expr {abs($x - $wanted)}]
    if {$best eq "" || $distance < [lindex $best 0] - 1e-6 ||
        (abs($distance - [lindex $best 0]) < 1e-6 && $x > [lindex $best 1])} {
      set best [list $distance $x]
    }
  }
  if {$best eq ""} {
    puts stderr "top: no place for a VSS tap near [format %.2f $wanted]"
    exit 1
  }
  lindex $best 1
}
set half_break [expr {$tap_width / 2 + $edge_strap_space}]
set taps [dict create VDD [even_positions 5] VDD_SW [even_positions 5]]
foreach {edge rail span count} [list south VDD_SW $outer_south 3 north VDD $outer_north 2] {
  set obstacles [lmap x [dict get $taps $rail] {list [expr {$x - $tap_width / 2}] [expr {$x + $tap_width / 2}]}]
  lassign $span y1 y2
  set obstacles [concat $obstacles [blocked_spans [expr {max($y1, 0.5)}] [expr {min($y2, $die_height - 0.5)}]]]
  set positions {}
  foreach wanted [even_positions $count] {
    set x [clear_position $wanted $obstacles $half_break]
    puts [format "top: VSS tap on the %s edge at %.2f, %.2f from %.2f" $edge $x [expr {$x - $wanted}] $wanted]
    lappend positions $x
  }
  dict set taps VSS_$edge $positions
}

# Lay the outer edge straps, broken at each VSS tap
# VSS runs out to the edge through each break at the tap's width.
foreach {name span edge} [list VDD_SW $outer_south south VDD $outer_north north] {
  set net [$block findNet $name]
  lassign $span y1 y2
  set from 0.0
  foreach x [dict get $taps VSS_$edge] {
    add_rect $net TopMetal2 $from $y1 [expr {$x - $half_break}] $y2
    set from [expr {$x + $half_break}]
  }
  add_rect $net TopMetal2 $from $y1 $die_width $y2
}
foreach x [dict get $taps VSS_south] {
  add_rect [$block findNet VSS] TopMetal2 [expr {$x - $tap_width / 2}] 0.0 [expr {$x + $tap_width / 2}] [lindex $inner_south 1]
}
foreach x [dict get $taps VSS_north] {
  add_rect [$block findNet VSS] TopMetal2 [expr {$x - $tap_width / 2}] [lindex $inner_north 0] [expr {$x + $tap_width / 2}] $die_height
}

# Double the edge straps on TopMetal1
# Each edge strap carries its rail sideways from a few taps, which is most of
# that rail's drop. TopMetal1 under it, joined along its length, adds the
# conductance without a wider margin. It stops short of every jumper and
# strap end that crosses there, its own rail's too, so that no two via
# arrays overlap. Under a break in an outer strap it takes no via, because
# VSS lies above it there, and it runs unbroken from the via arrays on one
# side to those on the other, so that it carries the outer rail past the
# break.
proc add_via_row {net from to y1 y2 keep_out} {
  set pieces [list [list $from $to]]
  foreach zone $keep_out {
    lassign $zone zone_left zone_right
    set next {}
    foreach piece $pieces {
      lassign $piece left right
      if {$zone_right <= $left || $zone_left >= $right} {
        lappend next $piece
        continue
      }
      if {$zone_left > $left} {
        lappend next [list $left $zone_left]
      }
      if {$zone_right < $right} {
        lappend next [list $zone_right $right]
      }
    }
    set pieces $next
  }
  foreach piece $pieces {
    lassign $piece left right
    for {set x $left} {$x < $right - 2.0} {set x [expr {$x + $::edge_via_length + $::edge_strap_space}]} {
      add_top_via $net $x $y1 [expr {min($x + $::edge_via_length, $right)}] $y2
    }
  }
}
foreach {name span breaks} [list VDD_SW $outer_south [dict get $taps VSS_south] VDD $outer_north [dict get $taps VSS_north] \
    VSS $inner_south {} VSS $inner_north {}] {
  set net [$block findNet $name]
  lassign $span y1 y2
  set y1 [expr {max($y1, 0.5)}]
  set y2 [expr {min($y2, $die_height - 0.5)}]
  set keep_out [lmap x $breaks {list [expr {$x - $half_break - 2.0}] [expr {$x + $half_break + 2.0}]}]
  set free_from 0.5
  foreach blocked [concat [blocked_spans $y1 $y2] [list [list [expr {$die_width - 0.5}] $die_width]]] {
    lassign $blocked left right
    if {$left - $free_from >= $edge_via_length / 4} {
      add_rect $net TopMetal1 $free_from $y1 $left $y2
      add_via_row $net $free_from $left $y1 $y2 $keep_out
    }
    set free_from [expr {max($free_from, $right)}]
  }
  foreach x $breaks {
    set left [expr {max(0.5, $x - $half_break - $edge_via_length)}]
    set right [expr {min($die_width - 0.5, $x + $half_break + $edge_via_length)}]
    foreach other [blocked_spans $y1 $y2 $name] {
      lassign $other other_left other_right
      if {$other_right <= $x - $half_break} {
        set left [expr {max($left, $other_right)}]
      } elseif {$other_left >= $x + $half_break} {
        set right [expr {min($right, $other_left)}]
      } else {
        puts stderr "top: another net's TopMetal1 lies under the $name break at [format %.2f $x]"
        exit 1
      }
    }
    add_rect $net TopMetal1 $left $y1 $right $y2
  }
}

# Join the band's own straps to the TopMetal2 straps above it
# A TopMetal1 finger runs from under each VSS or VDD strap to the nearest
# own strap of its net on the side where no other net lies between. VSS and
# VDD fingers take turns along the band, so that they never meet.
set finger_count 0
foreach vertical $verticals {
  lassign $vertical left right name
  if {$name eq "VDD_SW"} continue
  set net [$block findNet $name]
  set middle [expr {($left + $right) / 2}]
  set nearest ""
  foreach strap $own {
    lassign $strap x1 y1 x2 y2 strap_net
    if {$strap_net ne $name || $y1 > $band_bottom + $finger_pitch / 4 || $y2 < $band_top - $finger_pitch / 4} continue
    set blocked 0
    foreach other $own {
      lassign $other ox1 oy1 ox2 oy2 other_net
      if {$other_net eq $name || $oy2 < $band_bottom || $oy1 > $band_top} continue
      if {$ox2 > min($left, $x1) && $ox1 < max($right, $x2)} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set distance [expr {abs(($x1 + $x2) / 2 - $middle)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x1 $x2]
    }
  }
  if {$nearest eq ""} {
    puts stderr "top: no own $name strap can be joined to the strap at [format %.2f $left]"
    exit 1
  }
  lassign $nearest distance x1 x2
  if {$distance < 0.01} {
    foreach strap $own {
      lassign $strap sx1 sy1 sx2 sy2 strap_net
      if {$strap_net eq $name && abs(($sx1 + $sx2) / 2 - $middle) < 0.01} {
        add_top_via $net $sx1 [expr {max($sy1, $band_bottom)}] $sx2 [expr {min($sy2, $band_top)}]
      }
    }
    continue
  }
  set first [expr {$band_bottom + ($name eq "VSS" ? 0.25 : 0.75) * $finger_pitch}]
  for {set y $first} {$y + $finger_width < $band_top} {set y [expr {$y + $finger_pitch}]} {
    add_rect $net TopMetal1 [expr {min($left, $x1)}] $y [expr {max($right, $x2)}] [expr {$y + $finger_width}]
    add_top_via $net $left $y $right [expr {$y + $finger_width}]
    incr finger_count
  }
}
puts "top: [llength $verticals] TopMetal2 straps, $finger_count fingers"

# Make the taps
# Each tap covers its strap's band at the edge, on TopMetal2.
proc add_taps {name edge positions span} {
  set net [[ord::get_db_block] findNet $name]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  lassign $span y1 y2
  set index 0
  foreach x $positions {
    set term [odb::dbBTerm_create $net "${name}_tap_$edge$index"]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer \
      [ord::microns_to_dbu [expr {$x - $::tap_width / 2}]] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu [expr {$x + $::tap_width / 2}]] [ord::microns_to_dbu $y2]
    $pin setPlacementStatus FIRM
    puts "top: tap [$term getName] at [format %.2f $x]"
    incr index
  }
}
add_taps VDD north [dict get $taps VDD] $outer_north
add_taps VDD_SW south [dict get $taps VDD_SW] $outer_south
add_taps VSS south [dict get $taps VSS_south] $outer_south
add_taps VSS north [dict get $taps VSS_north] $outer_north

# Check the grid
foreach name {VDD VDD_SW VSS} {
  check_power_grid -net $name
}

write_db $out/3_grid.odb
write_def $out/3_grid.def
puts "top: wrote $out/3_grid.odb"
