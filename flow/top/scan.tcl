# Top scan chains

# Chains 4e to 4e+3 pass through engine e, whose own chains are stitched
# inside it, and leave it through its clamps. The top's clk flops fill
# chains 16 to 18 by location and its aclk flops chain 19, so that no
# chain mixes clocks. The tck flops are plain flops and stay off the
# chains.
set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set core_chains {16 17 18}
set register_chain 19
set scan_avoid_end {*sync*first*}

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Take a pin off its net, removing a tie cell that drove nothing else
proc release_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  foreach other [$net getITerms] {
    set driver [$other getInst]
    if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Drive an output port from a net, in place of its tie cell
proc drive_port {name net} {
  set term [[ord::get_db_block] findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    foreach iterm [$old getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

# Find or make the net on a flop's output
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# Name the port that drives a net, through buffers
# Timing-driven placement may already have buffered a scan input.
proc driving_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Check the chains through the engines
# The RTL joins each engine's chains to their top pins, its outputs through
# the isolation clamps, so nothing is rewired here.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine} continue
  regexp {(\d+)$} [$inst getName] -> index
  for {set chain 0} {$chain < 4} {incr chain} {
    set top_chain [expr {4 * $index + $chain}]
    set in_net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL" || [driving_port $in_net] ne "scan_in\[$top_chain\]"} {
      error "scan: [$inst getName] scan_in\[$chain\] is not on scan_in\[$top_chain\]"
    }
    if {[[$inst findITerm "scan_out\[$chain\]"] getNet] eq "NULL"} {
      error "scan: [$inst getName] scan_out\[$chain\] drives nothing"
    }
  }
  puts "scan: [$inst getName] on chains [expr {4 * $index}] to [expr {4 * $index + 3}]"
}

# Sort the top's flops by clock
# Timing-driven placement may already have sized some flops up.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [$inst getLocation] x y
  switch [clock_port $inst] {
    clk { lappend core_flops [list $inst $x $y] }
    aclk { lappend register_flops [list $inst $x $y] }
    default { error "scan: [$inst getName] is clocked by neither clk nor aclk" }
  }
}

# Order flops row by row, turning at each row's end
proc snake {flops} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $row_height}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  lmap item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $item 0}
}

# Link one chain from scan_in to scan_out
proc link_chain {chain order} {
  upvar #0 scan_avoid_end avoid
  set last [lindex $order end]
  foreach pattern $avoid {
    if {[string match $pattern [$last getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
      break
    }
  }
  set enable [port_net scan_en]
  set from [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    release_pin [$inst findITerm SCD]
    release_pin [$inst findITerm SCE]
    [$inst findITerm SCD] connect $from
    [$inst findITerm SCE] connect $enable
    set from [output_net $inst]
  }
  drive_port "scan_out\[$chain\]" $from
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Split the clk flops into vertical strips of equal count
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain [expr {int(ceil([llength $core_flops] / double([llength $core_chains])))}]
set index 0
foreach chain $core_chains {
  link_chain $chain [snake [lrange $core_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]
  incr index
}
link_chain $register_chain [snake $register_flops]
