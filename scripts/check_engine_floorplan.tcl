# Engine floorplan and scan check

source flow/engine/settings.tcl
set database $out/3_place.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "check: $database"

proc result {ok text} {
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

# Sort the instances
set rams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend rams $inst
  } elseif {![$master isFiller] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
}
result [expr {[llength $rams] == 4}] "four context SRAMs ([llength $rams])"

# Check utilization against the target
set ram_area 0.0
foreach ram $rams {
  set box [$ram getBBox]
  set ram_area [expr {$ram_area + [$box getDX] * [$box getDY] / ($dbu * $dbu)}]
}
set free [expr {[$core getDX] * [$core getDY] / ($dbu * $dbu) - $ram_area}]
set placed_utilization [expr {$cell_area / $free}]
result [expr {$placed_utilization <= $utilization}] \
  [format "utilization %.1f%%, at most %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]

# Check that each SRAM's pin edge faces the band
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach ram $rams {
  set box [$ram getBBox]
  set pin_y {}
  foreach iterm [$ram getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pin_y [[$iterm getBBox] yMin]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_y] / double([llength $pin_y])}]
  set pins_low [expr {abs($pin_mean - [$box yMin]) < abs($pin_mean - [$box yMax])}]
  set upper [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle}]
  result [expr {$pins_low == $upper}] \
    "[$ram getName] is [$ram getOrient] with its pins on its [expr {$pins_low ? "lower" : "upper"}] edge, facing the band"
}

# Check the keep-outs around the SRAMs
set halo [expr {round($sram_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach ram $rams {
    set keep [$ram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "no cell within ${sram_halo} um of an SRAM ($intruders)"

# Check the pin channel's width and keep-out
set upper_rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap ram $rams {expr {[[$ram getBBox] yMin] > $middle ? $ram : [continue]}}]]
set channel_left [[[lindex $upper_rams 0] getBBox] xMax]
set channel_right [[[lindex $upper_rams end] getBBox] xMin]
set channel [expr {($channel_right - $channel_left) / $dbu}]
set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
set needed [expr {$ports * 0.48 / (2 * $pin_track_share) + 2 * $sram_halo}]
result [expr {$channel >= $needed - 0.48}] [format "channel %.2f um for %d ports, at least %.2f um" $channel $ports $needed]
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
    set covered 1
  }
}
result $covered "soft placement blockage over the channel"

# Check that every signal pin lies on the north edge over the channel
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] != [$die yMax] || [$box xMin] < $channel_left || [$box xMax] > $channel_right} {
    lappend stray [$bterm getName]
  }
}
result [expr {![llength $stray]}] "signal pins on the north edge over the channel ([llength $stray] elsewhere)"

# Check the routing layers of the flow and of any wire
set top_layer [lindex [split $signal_layers -] 1]
result [expr {$top_layer eq "Metal5" && [lindex [split $clock_layers -] 1] eq "Metal5"}] "signal and clock layers up to Metal5 ($signal_layers)"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} {
      incr high_wires
      break
    }
  }
}
result [expr {$high_wires == 0}] "no signal wire above Metal5 ($high_wires nets)"
foreach name {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  result [expr {[lsort -unique $layers] eq "TopMetal1"}] "$name pins on TopMetal1 alone ([lsort -unique $layers])"
}

# Trace the four scan chains from scan_in to scan_out
# Repair may have split a flop's output net with buffers or inverter pairs,
# so each link is searched through them, and must invert an even number of
# times, for the next scan input or the chain's output port.
proc next_link {net port_net depth inverted} {
  if {$net eq $port_net && !$inverted} {
    return port
  }
  set onward {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      return $inst
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend onward [[$inst findITerm X] getNet] $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend onward [[$inst findITerm Y] getNet] [expr {!$inverted}]
    }
  }
  if {$depth > 0} {
    foreach {next parity} $onward {
      set found [next_link $next $port_net [expr {$depth - 1}] $parity]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set chained {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set found ""
  while {[llength $flops] < 100000} {
    set found [next_link $net $port_net 6 0]
    if {$found eq "" || $found eq "port"} {
      break
    }
    lappend flops $found
    set net [[$found findITerm Q] getNet]
  }
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
  result [expr {$found eq "port" && [llength $flops] > 0}] "chain $chain runs from scan_in\[$chain\] through [llength $flops] flops to scan_out\[$chain\]"
  result [expr {![string match *sync*first* $last]}] "chain $chain ends on $last, no synchronizer's first stage"
  lappend chained {*}$flops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    incr scan_flops
  }
}
set unique [llength [lsort -unique $chained]]
result [expr {$unique == $scan_flops && $unique == [llength $chained]}] \
  "every one of $scan_flops scan flops in exactly one chain ($unique chained)"

if {$failures} {
  puts "check: $failures FAILED"
  exit 1
}
puts "check: all passed"
