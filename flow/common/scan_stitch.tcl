# Scan chains by location

# Expects scan_twin (the scan flop), scan_chains (chain count), scan_avoid_end
# (name patterns of flops that must not end a chain) and the ports scan_en,
# scan_in[i] and scan_out[i].
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

# Collect the scan flops with their places
# A flop that timing repair has sized up counts too.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $scan_twin sg13g2_sdfrbp_2]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $scan_chains} {
  error "scan: only [llength $flops] scan flops"
}

# Split them into vertical strips of equal count, one a chain
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set scan_en_net [scan_port_net $block scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Order the strip row by row, turning at each row's end
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set order [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $item 0}]

  # Keep a synchronizer's first stage off the chain's end
  set last [lindex $order end]
  foreach pattern $scan_avoid_end {
    if {[string match $pattern [$last getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
      break
    }
  }

  # Link scan_in, the flops and scan_out
  set from [scan_port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $from
    [$inst findITerm SCE] connect $scan_en_net
    set from [scan_output_net $block $inst]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
      }
    }
    $out_port disconnect
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out_port connect $from
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
