# Scan description check

source scripts/scan_description/description.tcl

# Read the description
set path $::env(DESCRIPTION)
if {[catch {read_description $path} description]} {
  puts "description: FAIL $description"
  exit 1
}
puts "description: checking $path"

# Trace the chains as the own scan check does
# It reads the netlists, links the level flat and measures every chain, so
# a break, a fork, an inverting chain or a scan flop outside the chains
# fails here already.
source scripts/scan_shift/scan_chains.tcl

set differences 0
proc differ {message} {
  upvar #0 differences differences
  incr differences
  if {$differences <= 40} {
    puts "description: FAIL $message"
  }
}

# Name the clock port and edge of a scan flop
# The trace runs back through clock gates, buffers and inverters, and the
# kit's scan flops take their clock on the rising edge.
set clock_nets [dict create]
proc flop_clock {inst} {
  upvar #0 clock_nets clock_nets
  if {![regexp {^sg13g2_sdfrbp_} [[$inst getMaster] getName]]} {
    return [list unknown "of the cell [[$inst getMaster] getName]"]
  }
  set pin [$inst findITerm CLK]
  set start [$pin getNet]
  if {$start ne "NULL" && [dict exists $clock_nets [$start getName]]} {
    return [dict get $clock_nets [$start getName]]
  }
  set parity 0
  set found {unknown "from no port"}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} break
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set found [list [[lindex $ports 0] getName] [expr {$parity ? "falling" : "rising"}]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {^sg13g2_inv_} [[$driver getMaster] getName]]} {
      set parity [expr {!$parity}]
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$driver findITerm A]
    }
    if {$pin eq "NULL"} break
  }
  if {$start ne "NULL"} {
    dict set clock_nets [$start getName] $found
  }
  return $found
}

# Check the design and the chains that the description lists
set design [dict get $description design]
if {$design ne $::env(SCAN_TOP)} {
  differ "the description is of $design, the netlists of $::env(SCAN_TOP)"
}
set described [lsort -integer [dict keys [dict get $description chains]]]
set expected {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend expected $chain
}
if {$described ne $expected} {
  differ "the description lists chains [join $described { }], the netlists have 0 to [expr {$chains - 1}]"
}

# Check the test pins and the clocks
foreach {pin shift capture} {test_mode 1 1 scan_en 1 0} {
  if {![dict exists $description pins $pin]} {
    differ "no setting of $pin"
  } elseif {[dict get $description pins $pin] ne [list $shift $capture]} {
    differ "$pin is set [dict get $description pins $pin] for shift and capture, not $shift $capture"
  }
}
foreach pin [concat [dict keys [dict get $description pins]] [dict keys [dict get $description clocks]]] {
  set port [$block findBTerm $pin]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
    differ "the description sets $pin, which is no input of $::env(SCAN_TOP)"
  }
}

# Follow every chain again, flop by flop, and compare
# Each flop holds the bit from scan_in with the inversion counted so far,
# and passes it on from Q, since the own check follows Q.
set checked 0
foreach chain $expected {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set parity 0
  set traced {}
  set visited [dict create]
  set end_parity ""
  while {1} {
    set next ""
    foreach item [reach $net $parity 0 0] {
      lassign $item kind object item_parity
      if {$kind eq "flop" && ![dict exists $visited [$object getName]]} {
        set next [list $object $item_parity]
      } elseif {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
        set end_parity $item_parity
      }
    }
    if {$next eq ""} break
    lassign $next inst parity
    dict set visited [$inst getName] 1
    lappend traced [list [plain_name [$inst getName]] [[$inst getMaster] getName] Q $parity [flop_clock $inst]]
    set net [[$inst findITerm Q] getNet]
  }

  # Take the chain's clock from its flops
  set clocks [lsort -unique [lmap flop $traced {lindex $flop 4}]]
  if {[llength $clocks] != 1} {
    differ "chain $chain mixes clocks in the netlists: [join $clocks {, }]"
  }
  lassign [lindex $clocks 0] clock edge

  if {![dict exists $description chains $chain]} continue
  set listed [dict get $description chains $chain]

  # Compare the ports, clock, length and inversion of the chain
  foreach {key value} [list scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" clock $clock edge $edge \
    length [llength $traced] inversion $end_parity] {
    if {[dict get $listed $key] ne $value} {
      differ "chain $chain: $key is [dict get $listed $key] in the description, $value in the netlists"
    }
  }

  # Compare flop by flop, in shift order
  set position 0
  foreach flop [dict get $listed flops] netlist_flop $traced {
    incr position
    if {$flop eq "" || $netlist_flop eq ""} continue
    lassign $flop - instance cell output inversion
    lassign $netlist_flop netlist_instance netlist_cell netlist_output netlist_inversion
    if {$instance ne $netlist_instance} {
      differ "chain $chain position $position: $instance in the description, $netlist_instance in the netlists"
      continue
    }
    foreach {key value netlist_value} [list cell $cell $netlist_cell output $output $netlist_output \
      inversion $inversion $netlist_inversion] {
      if {$value ne $netlist_value} {
        differ "chain $chain position $position ($instance): $key is $value in the description, $netlist_value in the netlists"
      }
    }
    incr checked
  }
  puts [format "description: chain %2d  %4d flops  %s %s, compared" $chain [llength $traced] $clock $edge]
}

if {$differences > 0} {
  puts "description: FAIL $differences [expr {$differences == 1 ? "difference" : "differences"}] between $path and the netlists"
  exit 1
}
puts "description: PASS $design, $chains chains and $checked flops as in the netlists"
