# Fill keep-outs and loading

# Keep-outs go to a file of lines "LAYER x1 y1 x2 y2" in database units,
# where LAYER "*" holds every layer. The geometry of the fill itself is left
# to fill.py, which reads the streamed layout and the kit's rules.
set fill_layers {Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set fill_routing {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc fill_open {path} {
  set ::fill_channel [open $path w]
  set ::fill_counts {}
}

proc fill_close {} {
  close $::fill_channel
  dict for {what count} $::fill_counts {
    puts "fill: keep-outs, $what: $count"
  }
}

# Write a box in microns around a box in database units
proc keep_box {what layer x1 y1 x2 y2 {margin 0.0}} {
  set grow [ord::microns_to_dbu $margin]
  puts $::fill_channel [format "%s %d %d %d %d" $layer \
    [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  dict incr ::fill_counts $what
}

# Name the routing layers next to a layer
proc fill_neighbours {layer} {
  set at [lsearch $::fill_routing $layer]
  lrange $::fill_routing [expr {max($at - 1, 0)}] [expr {$at + 1}]
}

# Stretch a box in database units to the nearest edge of the die
proc to_outline {x1 y1 x2 y2} {
  set die [[ord::get_db_block] getDieArea]
  set west [expr {$x1 - [$die xMin]}]
  set east [expr {[$die xMax] - $x2}]
  set south [expr {$y1 - [$die yMin]}]
  set north [expr {[$die yMax] - $y2}]
  set nearest [tcl::mathfunc::min $west $east $south $north]
  if {$nearest == $west} {
    set x1 [$die xMin]
  } elseif {$nearest == $east} {
    set x2 [$die xMax]
  } elseif {$nearest == $south} {
    set y1 [$die yMin]
  } else {
    set y2 [$die yMax]
  }
  list $x1 $y1 $x2 $y2
}

# Keep the block's signal pins, their neighbours above and below, and the
# way out to the outline clear, so that the level above can reach every pin
proc keep_pins {clearance} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set stretched [to_outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach layer [fill_neighbours [[$box getTechLayer] getName]] {
          keep_box pins $layer {*}$stretched $clearance
        }
      }
    }
  }
}

# Keep the supply taps on a layer and their way in from the outline clear
proc keep_taps {layer clearance} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![[$bterm getNet] isSpecial]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        keep_box taps $layer {*}[to_outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $clearance
      }
    }
  }
}

# Keep every block instance clear on the layers that its abstract holds,
# obstructions and pins alike, and on the front-end layers
proc keep_blocks {what halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set layers {Activ}
    foreach obstruction [$master getObstructions] {
      lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    set box [$inst getBBox]
    foreach layer [lsort -unique $layers] {
      if {[lsearch $::fill_layers $layer] < 0} continue
      keep_box $what $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo
    }
  }
}

# Keep every instance of a master clear on every fill layer
proc keep_instances {what master halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    foreach layer $::fill_layers {
      keep_box $what $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo
    }
  }
}

# Keep the wires of the given nets clear on the given layers, and on the
# layers next to those where asked, since fill above or below a wire adds
# to its capacitance too
proc keep_nets {what nets layers clearance {neighbours 0}} {
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {[lsearch $layers $layer] < 0} continue
      set kept [list $layer]
      if {$neighbours} {
        set kept [fill_neighbours $layer]
      }
      foreach near $kept {
        keep_box $what $near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $clearance
      }
    }
  }
}

# List the clock nets that the tree builder marked
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# List the nets of setup paths with less than the given slack
proc slow_path_nets {slack count} {
  set block [ord::get_db_block]
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                      -slack_max $slack -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict values $nets
}

# Run fill.py on the streamed layout
proc run_fill {gds keepouts metal_out gds_out layers skip_cells {above ""}} {
  set command [list python3 flow/common/fill.py --gds $gds --top [[ord::get_db_block] getName] \
    --keepouts $keepouts --layers $layers --skip-cells $skip_cells --above $above \
    --metal-out $metal_out --gds-out $gds_out --jobs $::env(THREADS)]
  puts [exec {*}$command 2>@1]
}

# Load metal fill into the database
proc load_fill {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $path]
  set counts {}
  while {[gets $channel line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x1 $y1 $x2 $y2
    dict incr counts $layer
  }
  close $channel
  dict for {layer count} $counts {
    puts "fill: $layer $count shapes in the database"
  }
}

# Write the layout with every fill shape as a wire of the ground net
# The extraction reads no fill, and grounded fill holds more capacitance
# than floating fill, so parasitics extracted from this layout are a bound.
proc write_grounded_fill {path ground} {
  set block [ord::get_db_block]
  set wire [odb::dbSWire_create [$block findNet $ground] ROUTED]
  set count 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    incr count
  }
  write_def $path
  odb::dbSWire_destroy $wire
  puts "fill: $count fill shapes as wires of $ground in [file tail $path]"
}
