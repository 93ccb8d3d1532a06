# Nets of the top by what they connect

# Reads a stage of the top and writes, for every signal net, the group of
# connections it belongs to, the module that holds its cells, and the
# outlines of the engines and banks. Buffers, inverters, delay cells and
# diodes are looked through, so every net of a buffered tree takes the
# group of the whole tree.

source flow/top/settings.tcl
load_stage $::env(CONGESTION_STAGE) slow
set block [ord::get_db_block]
set report [open $::env(CONGESTION_NETS) w]

# Name the ports by edge
set north_ports {s_axi_* aclk aresetn clk rst_n pwr_good pwr_sw_en irq tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*}
set west_ports {desc* vrd*}
proc port_edge {name} {
  foreach pattern $::north_ports {
    if {[string match $pattern $name]} {
      return north
    }
  }
  foreach pattern $::west_ports {
    if {[string match $pattern $name]} {
      return west
    }
  }
  return other
}

# Write the outlines of the blocks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set kind [expr {[$master getName] eq $engine ? "engine" : "bank"}]
  puts $report [format "block %s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Look through buffers
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|antenna)} [[$inst getMaster] getName]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the root net of a buffered tree
proc root_of {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

# Collect a tree's nets and its far ends
proc tree_of {root} {
  set nets [list $root]
  set ends {}
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach term [$net getBTerms] {
      lappend ends [list port [$term getName] [port_edge [$term getName]]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        if {[$iterm isInputSignal]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
        continue
      }
      lappend ends [list cell [$inst getName] [[$inst getMaster] getName] $pin [$iterm isOutputSignal]]
    }
  }
  list $nets $ends
}

# Name the group of a tree from its far ends
proc group_of {nets ends} {
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
      return clock
    }
  }
  set edges {}
  set engine_pins 0
  set bank_pins 0
  set budget 0
  set resets 0
  set scan_enables 0
  set scan_data 0
  set clocks 0
  foreach end $ends {
    if {[lindex $end 0] eq "port"} {
      lappend edges [lindex $end 2]
      continue
    }
    lassign $end kind name master pin output
    if {$master eq $::engine || [string match u_clamp* $name]} {
      incr engine_pins
    } elseif {$master eq $::bank} {
      incr bank_pins
    } elseif {[string match u_budget.* $name]} {
      incr budget
    }
    if {!$output} {
      switch -glob -- $pin {
        RESET_B {incr resets}
        SCE {incr scan_enables}
        SCD {incr scan_data}
        CLK - GATE_N {incr clocks}
      }
    }
  }
  if {$clocks > 0} {
    return clock
  }
  if {$resets > 0} {
    return reset
  }
  if {$scan_enables > 0} {
    return scan_enable
  }
  if {"north" in $edges} {
    return north_pins
  }
  if {"west" in $edges} {
    return west_buses
  }
  if {$engine_pins > 0 && $budget > 0} {
    return crossbar
  }
  if {$engine_pins > 0} {
    return engine_pins
  }
  if {$bank_pins > 0} {
    return bank_pins
  }
  if {$scan_data > 0 && [llength $ends] <= 2} {
    return scan_chain
  }
  return logic
}

# Name the module that holds most of a tree's cells
proc module_of {ends} {
  set count {}
  foreach end $ends {
    if {[lindex $end 0] ne "cell"} continue
    set name [lindex $end 1]
    regsub {\\?\[\d+\\?\]} $name {[i]} name
    set parts [split $name .]
    set module [lindex $parts 0]
    if {$module eq "u_budget" || [string match g_port* $module]} {
      set module [join [lrange $parts 0 1] .]
    }
    regsub -all {\\?\[\d+\\?\]} $module {[i]} module
    dict incr count $module
  }
  set best -
  set most 0
  dict for {module number} $count {
    if {$number > $most} {
      set best $module
      set most $number
    }
  }
  return $best
}

# Write every signal net with its group
set done {}
set trees 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $done [$net getName]]} continue
  set root [root_of $net]
  lassign [tree_of $root] nets ends
  set group [group_of $nets $ends]
  set module [module_of $ends]
  incr trees
  foreach member $nets {
    dict set done [$member getName] 1
    puts $report "net [$member getName] $group $module [llength $ends]"
  }
}
close $report
puts "congestion_nets: [dict size $done] nets in $trees trees written to $::env(CONGESTION_NETS)"
