# Top floorplan and scan check

source flow/top/settings.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place"}]
load_stage $stage slow
set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "check_top_floorplan: FAIL $text"
  incr ::failures
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}
puts "check_top_floorplan: $out/$stage.odb"

# Die and port boxes
set die [$block getDieArea]
proc pin_box {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    return ""
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return ""
}
proc side {box} {
  lassign $box x1 y1 x2 y2
  set die [[ord::get_db_block] getDieArea]
  if {$x1 <= [um [$die xMin]] + 0.01} { return west }
  if {$x2 >= [um [$die xMax]] - 0.01} { return east }
  if {$y2 >= [um [$die yMax]] - 0.01} { return north }
  if {$y1 <= [um [$die yMin]] + 0.01} { return south }
  return inside
}

# Build the parser's frozen order from its rule
# Valids, readies, each descriptor field (source, destination,
# identification, protocol, offset, length, more-fragments, handle) for
# ports 0 to 3 from the most significant bit, then the verdict's valids,
# codes and handles.
set frozen {}
foreach name {valid ready} {
  foreach port {0 1 2 3} { lappend frozen desc${port}_$name }
}
foreach {high low} {135 104 103 72 71 56 55 48 47 35 34 19 18 18 17 0} {
  foreach port {0 1 2 3} {
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend frozen "desc${port}_data\[$bit\]" }
  }
}
foreach port {0 1 2 3} { lappend frozen vrd${port}_valid }
foreach {name high} {code 3 handle 17} {
  foreach port {0 1 2 3} {
    for {set bit $high} {$bit >= 0} {incr bit -1} { lappend frozen "vrd${port}_$name\[$bit\]" }
  }
}

# Hold the west pins to the frozen order, north to south
set placed {}
foreach name $frozen {
  set box [pin_box $name]
  if {$box eq ""} {
    fail "pin $name is missing or unplaced"
    continue
  }
  if {[side $box] ne "west"} {
    fail "pin $name is on the [side $box] edge, not the west"
  }
  lappend placed [list $name [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
}
set order [lmap item [lsort -real -decreasing -index 1 $placed] {lindex $item 0}]
if {$order ne $frozen} {
  foreach expected $frozen found $order {
    if {$expected ne $found} {
      fail "west pin order: $found stands where $expected belongs"
      break
    }
  }
}
puts "check_top_floorplan: [llength $placed] west pins checked against the parser's order"

# Hold every other signal pin to the north edge
set north 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND} || $name in $frozen} continue
  set box [pin_box $name]
  if {$box eq "" || [side $box] ne "north"} {
    fail "pin $name is not on the north edge"
  }
  incr north
}
puts "check_top_floorplan: $north north pins checked"

# Count the supply taps by edge
set expected {VDD {north 5} VDD_SW {south 5} VSS {south 3 north 2}}
dict for {name counts} $expected {
  set found {}
  foreach term [[$block findNet $name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
          fail "tap [$term getName] is not on TopMetal2"
        }
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict incr found [expr {$y > [um [$die yMax]] / 2 ? "north" : "south"}]
      }
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $counts]} {
    fail "$name taps are $found, not $counts"
  }
}
puts "check_top_floorplan: supply taps checked"

# Hold every supply tap on the outline
# A tap must touch the die edge, and a TopMetal2 wire as wide as the tap
# must reach it straight from outside without touching another net's
# shape. Only the grid and the pins can hold TopMetal2 here, because no
# cell or macro view has it.
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top
set top_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
      } elseif {[[$shape getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend top_shapes [list [$net getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend top_shapes [list [[$term getNet] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
set outline_taps 0
foreach name {VDD VDD_SW VSS} {
  foreach term [[$block findNet $name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        set x1 [um [$box xMin]]
        set y1 [um [$box yMin]]
        set x2 [um [$box xMax]]
        set y2 [um [$box yMax]]
        set gaps [dict create south [expr {$y1 - $die_bottom}] north [expr {$die_top - $y2}] \
          west [expr {$x1 - $die_left}] east [expr {$die_right - $x2}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        if {[dict get $gaps $edge] > 0.001} {
          fail "tap [$term getName] stands [format %.2f [dict get $gaps $edge]] um inside the $edge edge, not on the outline"
        }
        switch $edge {
          south { set corridor [list $x1 $die_bottom $x2 $y2] }
          north { set corridor [list $x1 $y1 $x2 $die_top] }
          west { set corridor [list $die_left $y1 $x2 $y2] }
          east { set corridor [list $x1 $y1 $die_right $y2] }
        }
        lassign $corridor cx1 cy1 cx2 cy2
        set blockers {}
        foreach shape $top_shapes {
          lassign $shape other sx1 sy1 sx2 sy2
          if {$other eq $name || $sx1 > $cx2 || $sx2 < $cx1 || $sy1 > $cy2 || $sy2 < $cy1} continue
          dict set blockers $other 1
        }
        foreach other [dict keys $blockers] {
          fail "$other TopMetal2 touches the way from the $edge edge to tap [$term getName]"
        }
        if {[dict get $gaps $edge] <= 0.001 && [dict size $blockers] == 0} {
          incr outline_taps
        }
      }
    }
  }
}
puts "check_top_floorplan: $outline_taps supply taps on the outline with a clear way in on TopMetal2"

# Hold the engines to the 2 x 2 with their pin edges on the band
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set engines $index $inst
  }
}
if {[dict size $engines] != 4} {
  fail "found [dict size $engines] engines, not 4"
}
set band_centre [um [expr {([$die yMin] + [$die yMax]) / 2}]]
dict for {index inst} $engines {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set want [expr {$index < 2 ? "MX" : "R0"}]
  if {$orient ne $want} {
    fail "[$inst getName] is $orient, not $want"
  }
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {($index < 2) != ($middle > $band_centre) || ($pin_mean - $middle) * ($band_centre - $middle) <= 0} {
    fail "[$inst getName] does not face the band with its pins"
  }
}

# Hold the channels between engines of a row to 60 um
foreach {west east} {0 1 2 3} {
  if {![dict exists $engines $west] || ![dict exists $engines $east]} continue
  set gap [um [expr {[[[dict get $engines $east] getBBox] xMin] - [[[dict get $engines $west] getBBox] xMax]}]]
  if {$gap > 60.0 + 1e-6} {
    fail "channel between engines $west and $east is [format %.2f $gap] um"
  }
  puts "check_top_floorplan: channel between engines $west and $east is [format %.2f $gap] um"
}

# Hold the banks to the band's centre
set bank_x {}
set bank_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank} continue
  set box [$inst getBBox]
  lappend bank_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend bank_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set north_box [[dict get $engines 0] getBBox]
set south_box [[dict get $engines 2] getBBox]
set band_x [um [expr {([$north_box xMax] + [[[dict get $engines 1] getBBox] xMin]) / 2}]]
set band_y [um [expr {([$north_box yMin] + [$south_box yMax]) / 2}]]
if {[llength $bank_x] != 4} {
  fail "found [llength $bank_x] banks, not 4"
} elseif {abs([tcl::mathop::+ {*}$bank_x] / 4 - $band_x) > 5.0 || abs([tcl::mathop::+ {*}$bank_y] / 4 - $band_y) > 5.0} {
  fail "the banks are not centred in the band"
}
puts "check_top_floorplan: engines and banks checked"

# Hold each clamp beside its engine pin, with no buffer between
# Antenna diodes that routing adds on these nets are no buffers.
set clamps 0
dict for {index inst} $engines {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$gate eq $inst || [[$gate getMaster] getName] eq "sg13g2_antennanp"} continue
      if {![string match u_clamp* [$gate getName]]} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] drives [$gate getName] before its clamp"
        continue
      }
      set box [$gate getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
      if {$distance > 50.0} {
        fail "[$gate getName] stands [format %.1f $distance] um from its engine pin"
      }
      incr clamps
    }
  }
}
puts "check_top_floorplan: $clamps clamps checked"

# Hold the flow to its routing layers
if {[lindex [split $signal_layers -] end] ne "TopMetal1"} {
  fail "the flow routes signals up to [lindex [split $signal_layers -] end], not TopMetal1"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach term [$net getBTerms] {
    set box [pin_box [$term getName]]
    if {$box ne "" && [lindex $box 4] eq "TopMetal2"} {
      fail "signal pin [$term getName] is on TopMetal2"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        fail "signal net [$net getName] is routed on TopMetal2"
        break
      }
    }
  }
}
puts "check_top_floorplan: routing layers checked"

# Trace the scan chains
# Chains 4e to 4e+3 run through engine e, chains 16 to 18 through the
# top's clk flops and chain 19 through its aclk flops alone. A trace steps
# over the buffers, inverters and delay cells that repair puts on a chain,
# and over the clamps on the engines' scan outputs.
proc reach {net} {
  set found {}
  set nets [list $net]
  for {set step 0} {$step < [llength $nets] && $step < 64} {incr step} {
    foreach iterm [[lindex $nets $step] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || [string match u_clamp* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach term [[lindex $nets $step] getBTerms] {
      lappend found $term
    }
  }
  return $found
}
set on_chain {}
for {set chain 0} {$chain < 20} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$term eq "NULL" || $out eq "NULL" || [$term getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out net"
    continue
  }
  if {$chain < 16} {
    set inst [dict get $engines [expr {$chain / 4}]]
    set in_pin [$inst findITerm "scan_in\[[expr {$chain % 4}]\]"]
    set out_pin [$inst findITerm "scan_out\[[expr {$chain % 4}]\]"]
    if {$in_pin ni [reach [$term getNet]] || [$out_pin getNet] eq "NULL" || $out ni [reach [$out_pin getNet]]} {
      fail "chain $chain does not pass through [$inst getName]"
    }
    continue
  }
  set want [expr {$chain == 19 ? "aclk" : "clk"}]
  set net [$term getNet]
  set length 0
  while {$out ni [reach $net] && $length < 10000} {
    set next ""
    foreach iterm [reach $net] {
      if {[$iterm getTypeName] eq "dbITerm" && [[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      fail "chain $chain breaks after $length flops"
      break
    }
    if {[clock_port $next] ne $want} {
      fail "chain $chain holds [$next getName] on [clock_port $next], not $want"
    }
    dict incr on_chain [$next getName]
    set net [[$next findITerm Q] getNet]
    incr length
  }
  puts "check_top_floorplan: chain $chain has $length $want flops"
}

# Every scan flop of the top on one chain, no tck flop scanned
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master]} continue
  if {[clock_port $inst] eq "tck"} {
    fail "[$inst getName] is a tck flop with a scan input"
  }
  if {![dict exists $on_chain [$inst getName]]} {
    fail "[$inst getName] is on no chain"
  } elseif {[dict get $on_chain [$inst getName]] > 1} {
    fail "[$inst getName] is on several chains"
  }
}

if {$failures} {
  puts "check_top_floorplan: $failures checks failed"
  exit 1
}
puts "check_top_floorplan: all checks passed"
