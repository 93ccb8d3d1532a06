# Chain order, masks and reach of a capture run

# Read the cells, the SRAMs and the netlists, then link the named level flat
suppress_message ORD 2011
interp recursionlimit {} 20000
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_views/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach netlist $::env(CAPTURE_NETLISTS) {
  if {![file exists $netlist]} {
    puts "trace: FAIL no netlist $netlist"
    exit 1
  }
  puts "trace: reading $netlist"
  read_verilog $netlist
}
link_design $::env(CAPTURE_TOP)
set block [ord::get_db_block]
set chains $::env(CAPTURE_CHAINS)
set out $::env(CAPTURE_OUT)
set failed 0

# Name an instance as the simulator's hierarchy does, with dots between levels
proc plain_name {inst} {
  string map {\\ "" / .} [$inst getName]
}

# Sort the cells by what they do in a capture cycle
set kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {[$master isBlock]} {
    set cell_kind sram
  } elseif {$outputs == 0} {
    set cell_kind physical
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    set cell_kind scan_flop
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set cell_kind clock_gate
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    set cell_kind flop
  } elseif {[regexp {^sg13g2_tie} [$master getName]]} {
    set cell_kind tie
  } else {
    set cell_kind logic
  }
  dict set kind $inst $cell_kind
}

# Find what drives a net: an instance pin or a port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

# Trace a net back through buffers and inverters to the pin or port that
# drives it, counting the inversions on the way
proc trace_back {net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list none {} $parity]
    }
    lassign [driver $net] type object
    if {$type ne "pin"} {
      return [list $type $object $parity]
    }
    set master [[[$object getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list pin $object $parity]
    }
    if {[string match sg13g2_inv* $master]} {
      set parity [expr {!$parity}]
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  return [list none {} $parity]
}

# Find the flop or scan_in port before a scan input
proc scan_source {net} {
  lassign [trace_back $net] type object parity
  if {$type eq "port"} {
    return [list port [$object getName] $parity]
  }
  if {$type eq "pin" && [dict get $::kind [$object getInst]] eq "scan_flop"} {
    set pin [[$object getMTerm] getName]
    return [list flop [$object getInst] [expr {$parity ^ ($pin eq "Q_N")}]]
  }
  return [list none {} $parity]
}

# Find the scan_out port that a flop's output reaches, through buffers,
# inverters and the two-input clamps on the engines' scan outputs
proc scan_port {net parity depth} {
  if {$net eq "NULL" || $depth > 12} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      return [list [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict get $::kind $inst] ne "logic"} continue
    set master [[$inst getMaster] getName]
    set flip [regexp {^sg13g2_(inv|nand|nor|xnor|a21oi|a22oi|a221oi|o21ai)} $master]
    if {[string match *_N [[$iterm getMTerm] getName]]} {
      set flip [expr {!$flip}]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set found [scan_port [$output getNet] [expr {$parity ^ $flip}] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return {}
}

# Name the clock gate or port that clocks a flop
proc clock_source {inst} {
  lassign [trace_back [[$inst findITerm CLK] getNet]] type object
  switch $type {
    port {
      return [$object getName]
    }
    pin {
      return [plain_name [$object getInst]]
    }
  }
  return unknown
}

# Link every scan flop to the flop or port before it
set scan_flops {}
set successor [dict create]
set head [dict create]
set link_parity [dict create]
foreach inst [$block getInsts] {
  if {[dict get $kind $inst] ne "scan_flop"} continue
  lappend scan_flops $inst
  lassign [scan_source [[$inst findITerm SCD] getNet]] type object parity
  dict set link_parity $inst $parity
  switch $type {
    flop {
      if {[dict exists $successor $object]} {
        puts "trace: FAIL [plain_name $object] feeds two scan inputs"
        incr failed
      }
      dict set successor $object $inst
    }
    port {
      if {[dict exists $head $object]} {
        puts "trace: FAIL $object feeds two scan inputs"
        incr failed
      }
      dict set head $object $inst
    }
    default {
      puts "trace: FAIL the scan input of [plain_name $inst] comes from no flop or scan_in port"
      incr failed
    }
  }
}
puts "trace: [llength $scan_flops] scan flops in $::env(CAPTURE_TOP)"

# Walk each chain from its scan_in port and write the flops in shift order
# Each row holds the chain, the position from scan_in, the name and the
# inversions from scan_in to the flop and from the flop to scan_out.
set chained [dict create]
set order_file [open $out.order w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port "scan_in\[$chain\]"
  if {![dict exists $head $port]} {
    puts "trace: FAIL chain $chain has no flop on $port"
    incr failed
    continue
  }
  set flops {}
  set in_parities {}
  set parity 0
  set inst [dict get $head $port]
  while {1} {
    if {[dict exists $chained $inst]} {
      puts "trace: FAIL chain $chain loops at [plain_name $inst]"
      incr failed
      break
    }
    dict set chained $inst $chain
    set parity [expr {$parity ^ [dict get $link_parity $inst]}]
    lappend flops $inst
    lappend in_parities $parity
    if {![dict exists $successor $inst]} break
    set inst [dict get $successor $inst]
  }
  set last [lindex $flops end]
  lassign [scan_port [[$last findITerm Q] getNet] 0 0] end_port end_parity
  if {$end_port ne "scan_out\[$chain\]"} {
    puts "trace: FAIL chain $chain ends at [plain_name $last], which reaches [expr {$end_port eq "" ? "no scan_out port" : $end_port}]"
    incr failed
    continue
  }

  # Count the inversions from each flop to scan_out, backwards
  set out_parities [lrepeat [llength $flops] 0]
  set parity $end_parity
  for {set position [expr {[llength $flops] - 1}]} {$position >= 0} {incr position -1} {
    lset out_parities $position $parity
    set parity [expr {$parity ^ [dict get $link_parity [lindex $flops $position]]}]
  }
  set position 0
  foreach inst $flops in_parity $in_parities out_parity $out_parities {
    puts $order_file "$chain $position [plain_name $inst] $in_parity $out_parity [clock_source $inst]"
    incr position
  }
  puts [format "trace: chain %2d  %4d flops  ends at %s" $chain [llength $flops] [plain_name $last]]
}
close $order_file
if {[dict size $chained] != [llength $scan_flops]} {
  puts "trace: FAIL the chains hold [dict size $chained] of [llength $scan_flops] scan flops"
  incr failed
}

# Collect, for each net, the unknown sources that reach it in one cycle
# An unknown source is an SRAM output or a register outside the chains.
# Ports, tie cells and every scan flop hold known values at the capture
# edge. An undriven net is no source, so that the flop it feeds is compared
# and fails.
set sources_cache [dict create]
proc net_sources {net} {
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $::sources_cache $net]} {
    return [dict get $::sources_cache $net]
  }
  dict set ::sources_cache $net {}
  lassign [driver $net] type object
  set found {}
  if {$type eq "pin"} {
    set inst [$object getInst]
    switch [dict get $::kind $inst] {
      sram {
        set found [list "SRAM [plain_name $inst]"]
      }
      flop {
        set found [list "register [plain_name $inst]"]
      }
      logic - clock_gate {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend found {*}[net_sources [$iterm getNet]]
          }
        }
        set found [lsort -unique $found]
      }
    }
  }
  dict set ::sources_cache $net $found
  return $found
}

# Mask every flop whose next state an unknown source reaches
# The pins that decide a capture are D, the reset and the clock, whose
# gates take their enables from the logic.
set masks [open $out.masks w]
set masked [dict create]
set reasons [dict create]
foreach inst [$block getInsts] {
  switch [dict get $kind $inst] {
    flop {
      dict set masked $inst 1
      puts $masks "[plain_name $inst] outside the chains (clock [clock_source $inst])"
      dict incr reasons "outside the chains"
    }
    scan_flop {
      set found {}
      foreach pin {D RESET_B CLK} {
        lappend found {*}[net_sources [[$inst findITerm $pin] getNet]]
      }
      set found [lsort -unique $found]
      if {$found eq ""} continue
      dict set masked $inst 1
      lassign [trace_back [[$inst findITerm D] getNet]] type object
      if {$type eq "pin" && [dict get $kind [$object getInst]] eq "sram"} {
        set reason "takes an SRAM output"
        set detail "[plain_name [$object getInst]] [[$object getMTerm] getName]"
      } elseif {[llength [lsearch -all -inline $found "SRAM *"]] == [llength $found]} {
        set reason "depends on an SRAM output"
        set detail [join [lmap source $found {lindex $source 1}] " "]
      } else {
        set reason "depends on a register outside the chains"
        set detail [join [lmap source [lsearch -all -inline -not $found "SRAM *"] {lindex $source end}] " "]
      }
      puts $masks "[plain_name $inst] $reason ($detail)"
      dict incr reasons $reason
    }
  }
}
close $masks
set compared 0
foreach inst $scan_flops {
  if {![dict exists $masked $inst]} {
    incr compared
  }
}
puts "trace: $compared scan flops compared, [dict size $masked] flops masked"
dict for {reason count} $reasons {
  puts "trace:   $count $reason"
}

# Mark the cells from which the given pins and ports are reached without
# passing a flop or an SRAM
proc reached_back {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    lassign [driver $net] type object
    if {$type ne "pin"} continue
    set inst [$object getInst]
    if {[dict get $::kind $inst] ni {logic clock_gate}} continue
    dict set found $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $found
}

# Mark the cells that the given nets reach without passing a flop or an SRAM
proc reached_forward {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict get $::kind $inst] ni {logic clock_gate}} continue
      dict set found $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Observe from every pin of the compared flops and from the outputs, and,
# to tell apart logic that drives nothing, from every register and SRAM
# input as well
# The scan pins count, so that the chains' buffers and the scan_en tree,
# which the shift check covers, are not taken as hidden behind a mask.
set compared_pins {}
set every_pin {}
set sram_pins {}
foreach inst [$block getInsts] {
  switch [dict get $kind $inst] {
    scan_flop - flop - sram {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend every_pin [$iterm getNet]
        if {[dict get $kind $inst] eq "sram"} {
          lappend sram_pins [$iterm getNet]
        }
        if {[dict get $kind $inst] eq "scan_flop" && ![dict exists $masked $inst]} {
          lappend compared_pins [$iterm getNet]
        }
      }
    }
  }
}
set output_nets {}
set input_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend output_nets [$bterm getNet]
  } else {
    lappend input_nets [$bterm getNet]
  }
}
set observed [reached_back [concat $compared_pins $output_nets]]
set drives_any [reached_back [concat $every_pin $output_nets]]
set drives_sram [reached_back $sram_pins]

# Control from the loaded flops and the inputs, and apart from them from
# the tie cells, whose constants scan does not set
set loaded_nets {}
set tie_nets {}
foreach inst [$block getInsts] {
  switch [dict get $kind $inst] {
    scan_flop {
      foreach pin {Q Q_N} {
        lappend loaded_nets [[$inst findITerm $pin] getNet]
      }
    }
    tie {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend tie_nets [$iterm getNet]
        }
      }
    }
  }
}
set controlled [reached_forward [concat $loaded_nets $input_nets]]
set constant [reached_forward $tie_nets]

# Count the level's own cells, leaving out the engines' inside a top
# Logic that drives nothing, and logic fed by tie cells alone, is counted
# apart, since no masked register or SRAM stands in its way.
set own_only [expr {$::env(CAPTURE_LEVEL) eq "top"}]
set counts [dict create logic 0 registers 0 unobserved 0 uncontrolled 0 either 0 masked 0 srams 0 dangling 0 constant 0 \
  to_sram 0]
set reach [open $out.reach w]
foreach inst [$block getInsts] {
  if {$own_only && [string first / [$inst getName]] >= 0} continue
  switch [dict get $kind $inst] {
    sram {
      dict incr counts srams
    }
    scan_flop - flop {
      dict incr counts registers
      if {[dict exists $masked $inst]} {
        dict incr counts masked
      }
    }
    logic - clock_gate {
      dict incr counts logic
      set marks {}
      if {![dict exists $observed $inst]} {
        if {[dict exists $drives_any $inst]} {
          lappend marks unobserved
        } else {
          lappend marks drives-nothing
          dict incr counts dangling
        }
      }
      if {![dict exists $controlled $inst]} {
        if {[dict exists $constant $inst]} {
          lappend marks constant
          dict incr counts constant
        } else {
          lappend marks uncontrolled
        }
      }
      if {"unobserved" in $marks} {
        dict incr counts unobserved
        if {[dict exists $drives_sram $inst]} {
          dict incr counts to_sram
        }
      }
      if {"uncontrolled" in $marks} {
        dict incr counts uncontrolled
      }
      if {"unobserved" in $marks || "uncontrolled" in $marks} {
        dict incr counts either
      }
      if {$marks ne ""} {
        puts $reach "[plain_name $inst] [[$inst getMaster] getName] [join $marks ,]"
      }
    }
  }
}
close $reach
dict with counts {
  set cells [expr {$logic + $registers}]
  set hidden [expr {$either + $masked}]
  puts "trace: $::env(CAPTURE_LEVEL) has $cells cells ($logic of logic, $registers registers) and $srams SRAMs"
  puts "trace: $unobserved logic cells reach a compared flop or an output only through a masked register or an SRAM,"
  puts "trace:   $to_sram of them on the way to an SRAM input"
  puts "trace: $uncontrolled logic cells are reached from a loaded flop or an input only through an SRAM or a register outside the chains"
  puts "trace: $either logic cells are one or both, and $masked registers are masked"
  puts "trace: $dangling logic cells drive nothing and $constant take only tie cells, counted apart"
  puts [format "trace: share reached only through masked registers or SRAMs %d of %d cells (%.2f%%)" \
    $hidden $cells [expr {100.0 * $hidden / $cells}]]
}

if {$failed} {
  puts "trace: FAIL $failed faults"
  exit 1
}
puts "trace: order in $out.order, masks in $out.masks, unreached cells in $out.reach"
