# Scan description of one level

source flow/common/libraries.tcl
source scripts/scan_description/description.tcl

set design $::env(DESCRIPTION_DESIGN)
set output $::env(DESCRIPTION_OUT)
set shift_period 40.0

# Test pins in shift and capture, as the test protocol holds them
set protocol {
  frg_engine {test_mode {1 1} scan_en {1 0} rst_n {1 1}}
  frg_top {test_mode {1 1} scan_en {1 0} rst_n {1 1} aresetn {1 1} trst_n {0 0} pwr_good {1 1}}
}
proc fail {message} {
  puts "description: FAIL $message"
  exit 1
}
if {![dict exists $protocol $design]} {
  fail "no test protocol for $design"
}
set pins [dict get $protocol $design]

# Read the views and the final layout
set layout $::env(DESCRIPTION_DEF)
if {![file exists $layout]} {
  fail "no layout $layout"
}
set libraries [dict create slow $::env(DESCRIPTION_LIBS)]
read_libraries slow $::env(DESCRIPTION_MACROS) $::env(DESCRIPTION_LEFS) $libraries
puts "description: reading $layout"
read_def $layout
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "$layout holds [$block getName], not $design"
}

# Read the descriptions of the hardened blocks placed here
set parts [dict create]
foreach path $::env(DESCRIPTION_PARTS) {
  if {[catch {read_description $path} part]} {
    fail $part
  }
  dict set parts [dict get $part design] $part
  puts "description: [dict get $part design] from $path"
}

# Hold the test pins at their shift values
foreach {pin values} $pins {
  set port [$block findBTerm $pin]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
    fail "$design has no input $pin"
  }
  set_case_analysis [lindex $values 0] [get_ports $pin]
}

# Describe a cell from its Liberty view
# A scan flop is known by its scan input. Its outputs carry the chain, the
# inverted one flipping it, and its clock is the pin that launches them.
# Other cells give the sense of every combinational arc.
set cells [dict create]
proc cell_info {master} {
  upvar #0 cells cells
  set name [$master getName]
  if {[dict exists $cells $name]} {
    return [dict get $cells $name]
  }
  set info [dict create kind other arcs {}]
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$lib_cell ne ""} {
    set outputs {}
    set scan_in ""
    set ports [$lib_cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      switch [$port scan_signal_type] {
        test_scan_in { set scan_in [get_name $port] }
        test_scan_out { dict set outputs [get_name $port] 0 }
        test_scan_out_inverted { dict set outputs [get_name $port] 1 }
      }
    }
    $ports finish
    set arcs {}
    set clock_pin ""
    set edges {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      set from [get_name [$arc_set from]]
      set to [get_name [$arc_set to]]
      switch [$arc_set role] {
        combinational {
          set senses {}
          foreach arc [$arc_set timing_arcs] {
            lappend senses [expr {[$arc from_edge_name] ne [$arc to_edge_name]}]
          }
          set senses [lsort -unique $senses]
          dict set arcs $from,$to [expr {[llength $senses] == 1 ? $senses : "mixed"}]
        }
        "Reg Clk to Q" {
          if {[dict exists $outputs $to]} {
            set clock_pin $from
            foreach arc [$arc_set timing_arcs] {
              lappend edges [$arc from_edge_name]
            }
          }
        }
      }
    }
    if {$scan_in ne "" && [dict size $outputs] > 0} {
      set edges [lsort -unique $edges]
      if {$clock_pin eq "" || [llength $edges] != 1} {
        fail "$name has no single clock edge"
      }
      set info [dict create kind scan_flop scan_in $scan_in outputs $outputs clock $clock_pin \
        edge [expr {$edges eq "rise" ? "rising" : "falling"}]]
    } elseif {[dict size $arcs] > 0} {
      set info [dict create kind combinational arcs $arcs]
    }
  }
  if {[dict exists $::parts $name]} {
    set info [dict create kind part]
  }
  dict set cells $name $info
  return $info
}

# Walk back from a net to what drives it
# Cells are crossed on their one input that is not held constant in shift,
# counting inversions. The walk ends at an input port, at a scan flop's
# output or at an output of a hardened block, and returns the kind, the
# object, its pin and the inversion from there to the net.
proc trace_back {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none {} {} $parity]
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName] {} $parity]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName] {} $parity]
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set info [cell_info [$inst getMaster]]
    switch [dict get $info kind] {
      scan_flop {
        if {![dict exists $info outputs $pin]} {
          return [list other [$inst getName] $pin $parity]
        }
        return [list flop $inst $pin $parity]
      }
      part {
        return [list part $inst $pin $parity]
      }
      combinational {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set from [[$iterm getMTerm] getName]
          if {![dict exists $info arcs $from,$pin]} continue
          if {[sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]] in {0 1}} continue
          lappend inputs [list $iterm [dict get $info arcs $from,$pin]]
        }
        if {[llength $inputs] != 1} {
          return [list other [$inst getName] "[llength $inputs] live inputs" $parity]
        }
        lassign [lindex $inputs 0] iterm sense
        if {$sense eq "mixed"} {
          return [list other [$inst getName] "no single sense" $parity]
        }
        set parity [expr {$parity ^ $sense}]
        set net [$iterm getNet]
      }
      default {
        return [list other [$inst getName] $pin $parity]
      }
    }
  }
  return [list other [$net getName] "too deep" $parity]
}

# Name the clock port and the active edge of a clock pin
set clock_nets [dict create]
proc clock_of {iterm edge} {
  upvar #0 clock_nets clock_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {![dict exists $clock_nets $key]} {
    lassign [trace_back $net] kind object - parity
    dict set clock_nets $key [expr {$kind eq "port" ? [list $object $parity] : {}}]
  }
  set found [dict get $clock_nets $key]
  if {$found eq ""} {
    return {}
  }
  lassign $found port parity
  if {$parity} {
    set edge [expr {$edge eq "rising" ? "falling" : "rising"}]
  }
  return [list $port $edge]
}

# Walk every chain back from scan_out to scan_in
# Each step is a scan flop or a chain of a hardened block, with the
# inversion from its output to the next step.
set chains {}
set listed 0
set chain 0
while {[set out_port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set in_name "scan_in\[$chain\]"
  set steps {}
  set seen [dict create]
  set net [$out_port getNet]
  while {1} {
    lassign [trace_back $net] kind object pin parity
    switch $kind {
      port {
        if {$object ne $in_name} {
          fail "chain $chain starts at $object, not $in_name"
        }
        set first_parity $parity
        break
      }
      flop {
        if {[dict exists $seen [$object getName]]} {
          fail "chain $chain passes [$object getName] twice"
        }
        dict set seen [$object getName] 1
        set info [cell_info [$object getMaster]]
        lappend steps [list flop $object $pin $parity]
        set net [[$object findITerm [dict get $info scan_in]] getNet]
      }
      part {
        set part [dict get $parts [[$object getMaster] getName]]
        set inner ""
        dict for {index inner_chain} [dict get $part chains] {
          if {[dict get $inner_chain scan_out] eq $pin} {
            set inner $index
          }
        }
        if {$inner eq ""} {
          fail "chain $chain leaves [$object getName] at $pin, which ends no chain of it"
        }
        lappend steps [list part $object $inner $parity]
        set net [[$object findITerm [dict get $part chains $inner scan_in]] getNet]
      }
      none {
        fail "chain $chain breaks at net $object"
      }
      default {
        fail "chain $chain stops at $object ($pin)"
      }
    }
  }

  # Turn the steps into shift order, from scan_in, with the inversion that
  # each flop holds against the bit driven at scan_in
  set flops {}
  set parity $first_parity
  foreach step [lreverse $steps] {
    lassign $step kind object detail after
    if {$kind eq "flop"} {
      set info [cell_info [$object getMaster]]
      set clock [clock_of [$object findITerm [dict get $info clock]] [dict get $info edge]]
      if {$clock eq ""} {
        fail "chain $chain: the clock of [$object getName] comes from no port"
      }
      lappend flops [list [plain_name [$object getName]] [[$object getMaster] getName] $detail $parity $clock]
      set parity [expr {$parity ^ [dict get $info outputs $detail]}]
    } else {
      set inner [dict get $parts [[$object getMaster] getName] chains $detail]
      set clock [clock_of [$object findITerm [dict get $inner clock]] [dict get $inner edge]]
      if {$clock eq ""} {
        fail "chain $chain: the clock of [$object getName] comes from no port"
      }
      set prefix [plain_name [$object getName]]
      foreach flop [dict get $inner flops] {
        lassign $flop - instance cell flop_output flop_parity
        lappend flops [list $prefix/$instance $cell $flop_output [expr {$parity ^ $flop_parity}] $clock]
      }
      set parity [expr {$parity ^ [dict get $inner inversion]}]
    }
    set parity [expr {$parity ^ $after}]
  }
  if {[llength $flops] == 0} {
    fail "chain $chain holds no flop"
  }

  # Keep each chain on one clock and edge
  set clocks [lsort -unique [lmap flop $flops {lindex $flop 4}]]
  if {[llength $clocks] != 1} {
    fail "chain $chain mixes clocks: [join $clocks {, }]"
  }
  lassign [lindex $clocks 0] clock edge
  lappend chains [list $chain $in_name [$out_port getName] $clock $edge $parity $flops]
  incr listed [llength $flops]
  puts [format "description: chain %2d  %4d flops  %s %s  inversion %d" $chain [llength $flops] $clock $edge $parity]
  incr chain
}
if {$chain == 0} {
  fail "$design has no scan_out port"
}

# Every scan flop of the level stands in exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  set info [cell_info [$inst getMaster]]
  switch [dict get $info kind] {
    scan_flop { incr scan_flops }
    part {
      dict for {index inner} [dict get $parts [[$inst getMaster] getName] chains] {
        incr scan_flops [dict get $inner length]
      }
    }
  }
}
if {$listed != $scan_flops} {
  fail "the chains hold $listed of $scan_flops scan flops"
}

# Write the description
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# Scan description of $design"
puts $channel "design $design"
puts $channel "source [file tail $layout]"
puts $channel "commit $::env(DESCRIPTION_COMMIT)"
puts $channel "# clock name period rise fall"
foreach clock [lsort -unique [lmap item $chains {lindex $item 3}]] {
  puts $channel "clock $clock $shift_period 0.0 [expr {$shift_period / 2}]"
}
puts $channel "# pin name shift capture"
foreach {pin values} $pins {
  puts $channel "pin $pin [join $values { }]"
}
puts $channel "# chain index scan_in scan_out clock edge length inversion"
puts $channel "# flop chain position instance cell output inversion"
foreach item $chains {
  lassign $item index in_name out_name clock edge parity flops
  puts $channel "chain $index $in_name $out_name $clock $edge [llength $flops] $parity"
  set position 0
  foreach flop $flops {
    lassign $flop instance cell flop_output flop_parity
    puts $channel "flop $index [incr position] $instance $cell $flop_output $flop_parity"
  }
}
close $channel
puts "description: $design, $chain chains, $listed flops, written to $output"
