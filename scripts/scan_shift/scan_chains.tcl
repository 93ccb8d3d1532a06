# Scan chain lengths

# Read the cells, the SRAMs and the netlists, then link the named level flat
suppress_message ORD 2011
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file exists $netlist]} {
    puts "chains: FAIL no netlist $netlist"
    exit 1
  }
  puts "chains: reading $netlist"
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Tell cells apart by their pins
proc cell_kind {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    return scan_flop
  }
  if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
    return sequential
  }
  if {$inputs == 1 && $outputs == 1} {
    return single
  }
  if {$outputs == 1} {
    return gate
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the scan inputs and scan_out ports that a net reaches
# Single-input cells are passed and inverters counted. A gate with more
# inputs is passed only on the way to a port, which is how the clamps on
# the engines' scan outputs are crossed.
proc reach {net parity depth ports_only} {
  set found {}
  if {$net eq "NULL" || $depth > 24} {
    return $found
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [string match "scan_out*" [$term getName]]} {
      lappend found [list port [$term getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    switch [cell_kind $master] {
      scan_flop {
        if {!$ports_only && [[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst $parity]
        }
      }
      single {
        set flip [regexp {^sg13g2_inv_} [$master getName]]
        lappend found {*}[reach [output_net $inst] [expr {$parity ^ $flip}] [expr {$depth + 1}] $ports_only]
      }
      gate {
        if {$depth < 8} {
          set flip [regexp {^sg13g2_(nand|nor|inv|xnor|a21oi|a22oi|a221oi|o21ai)} [$master getName]]
          if {[string match *_N [[$iterm getMTerm] getName]]} {
            set flip [expr {!$flip}]
          }
          lappend found {*}[reach [output_net $inst] [expr {$parity ^ $flip}] [expr {$depth + 1}] 1]
        }
      }
    }
  }
  return $found
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "scan_flop"} {
    incr scan_flops
  }
}
puts "chains: $scan_flops scan flops in $::env(SCAN_TOP)"

# Walk every chain from scan_in to scan_out
set failed 0
set chained 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "chains: FAIL chain $chain has no scan_in port"
    incr failed
    continue
  }
  set net [$port getNet]
  set parity 0
  set length 0
  set last "scan_in\[$chain\]"
  set visited [dict create]
  set ended 0
  while {1} {
    set flops {}
    set ends {}
    set strays {}
    foreach item [reach $net $parity 0 0] {
      lassign $item kind object item_parity
      if {$kind eq "flop" && ![dict exists $visited [$object getName]]} {
        lappend flops [list $object $item_parity]
      } elseif {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
        lappend ends [list $object $item_parity]
      } elseif {$kind eq "port"} {
        lappend strays $object
      }
    }
    if {[llength $flops] > 1} {
      puts "chains: FAIL chain $chain forks after $last into [llength $flops] scan inputs"
      break
    }
    if {[llength $flops] == 1} {
      lassign [lindex $flops 0] inst parity
      dict set visited [$inst getName] 1
      incr length
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[llength $ends] > 0} {
      set parity [lindex $ends 0 1]
      set ended 1
    } elseif {[llength $strays] > 0} {
      puts "chains: FAIL chain $chain ends at [lindex $strays 0] after $last (flop $length)"
    } else {
      puts "chains: FAIL chain $chain breaks after $last (flop $length)"
    }
    break
  }
  if {!$ended} {
    incr failed
    continue
  }
  if {$parity} {
    puts "chains: FAIL chain $chain inverts between scan_in and scan_out"
    incr failed
  }
  incr chained $length
  lappend lengths $length
  puts [format "chains: chain %2d  %4d flops  ends at %s" $chain $length $last]
}

# Every scan flop belongs to exactly one chain
if {$chained != $scan_flops} {
  puts "chains: FAIL the chains hold $chained of $scan_flops scan flops"
  incr failed
}

if {$failed} {
  puts "chains: FAIL $failed faults"
  exit 1
}
set file [open $::env(SCAN_LENGTHS) w]
set index 0
foreach length $lengths {
  puts $file "+length$index=$length"
  incr index
}
close $file
puts "chains: [llength $lengths] chains, $chained flops, lengths in $::env(SCAN_LENGTHS)"
