# Block abstract for the level above

# Write the abstract with every occupied layer blocked, except for the
# layers in open_layers, whose only shapes are the block's supply pins
# The obstruction that the writer puts over a pin layer would cover the
# pins, and the top's straps on them would read as shorts.
proc write_block_abstract {file open_layers} {
  write_abstract_lef -bloat_occupied_layers $file.full
  set channel [open $file.full]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in $open_layers}]
    }

    # State each pin's gate area without a layer
    # The writer names the layer at which the block's own wiring first
    # reaches the gate, so a router above counts no gate under the wires it
    # joins to the pin on lower layers. Sign-off's antenna check counts the
    # gate from the pin's own layer, and the level above is given that count.
    if {!$skip} {
      lappend kept [regsub {^(\s*ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+\s*;} $line {\1 ;}]
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  file delete $file.full
  puts "abstract: wrote $file, open on $open_layers"
}
