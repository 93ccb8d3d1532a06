# Top layout settings

set design frg_top
set bank RM_IHPSG13_2P_512x32_c2_bm_bist
set engine frg_engine
set out $::env(TOP_OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)
source flow/common/libraries.tcl

# Engine and bank views
# ENGINE_VIEWS holds frg_engine.lef and one Liberty file a corner, named
# frg_engine_slow.lib and so on. The two-port bank is not in the flow's
# platform, so its views come from the kit.
set engine_views $::env(ENGINE_VIEWS)
set bank_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_lefs [list $engine_views/frg_engine.lef $bank_views/lef/$bank.lef]
set macro_libs {}
foreach view_corner {slow typ fast} {
  dict set macro_libs $view_corner [list $engine_views/frg_engine_$view_corner.lib \
    $bank_views/lib/${bank}_[dict get $corner_srams $view_corner].lib]
}

# Floorplan
# The die is built around the engine's outline, read from its LEF:
#   width  = west strip + 2 engines + channel + east margin
#   height = south margin + 2 engines + band + north margin
# The band holds the 2 x 2 of banks, which face a gap along the band's
# middle, with a clearance to the engines above and below. The two bank
# columns stand 240 um apart, so that the north channel opens into the
# band's centre and the gap between the bank rows has an exit there: with
# 60 um the top's global route overflowed by 5,970 tracks (run record
# "Top congestion").
set west_strip 100.32
set channel 60.0
set east_margin 10.08
set edge_margin 37.8
set bank_gap 120.96
set bank_clearance 40.32
set bank_channel 240.0
set macro_halo 5.0

# Cell grid
set site_width 0.48
set row_height 3.78

# West pins in the parser's order, on the band's height
set west_layers {Metal3 Metal5}
set west_pitch 0.84

# North pins over the centre channel
set north_layers {Metal2 Metal4}
set north_pitch 0.96

# Power grid
# Each rail enters at five TopMetal2 taps. Along the north and south edges
# the outer strap carries the edge's own rail and the inner one VSS. The
# other rail's straps cross the inner one on TopMetal1.
set edge_strap_width 10.0
set edge_strap_space 5.0
set tap_width 20.0
set edge_via_length 40.0
set top_strap_width 10.0
set own_strap_width 4.0
set rail_width 0.44
set bank_strap_width 2.0
set bank_strap_pitch 20.0
set finger_width 4.0
set finger_pitch 60.0

# Placement
# The top's own cells fill about a quarter of the free core, so the target
# density is kept low to leave room at the band's mouths.
set place_density 0.5

# Clock tree
# The skew bound keeps the port registers near the mean arrival that the
# port budgets count from. Hold into the kit's SRAMs needs a margin.
set root_buffer sg13g2_buf_16
set aclk_delay_buffer sg13g2_buf_4
set tree_skew 0.3
set hold_margin 0.1

# Routing
# Top signals stop at TopMetal1, which leaves TopMetal2 to the grid's
# straps and taps (specification, "Power grid"). Metal2 carries the cells'
# pin access, so its global-route capacity is reduced most. The reductions
# hold for routing alone, because the placer would read them as congestion.
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.15 TopMetal1 0.15}
# Row fill: decap cells, widest first, and plain fill only in what is left
# of a gap, which is narrower than sg13g2_decap_4's four sites. The fill
# goes in before detailed routing, so the router sees the decap cells'
# Metal1; the run record "Decoupling" gives the DRC of both levels so.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing ECO
# The ECO times on the routed wires' own parasitics, so its hold margin
# covers only the nets that it routes again. Its setup margin takes the
# paths that come out of routing under 0.2 ns a step further: with decap in
# the rows, the top's slow-corner slack after the ECO was 0.224 ns with it
# and 0.110 ns with 0.05 (run record "Decoupling").
set eco_setup_margin 0.2
set eco_hold_margin 0.03

# Load the design saved by an earlier stage
proc load_stage {stage corners} {
  read_libraries $corners {} $::macro_lefs $::macro_libs
  read_db $::out/$stage.odb
  set_kit_rc
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Name the clock port that reaches a register's clock pin
# The trace runs back through clock gates, buffers and inverters.
proc clock_port {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$pin eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$driver findITerm A]
    }
  }
  return ""
}

# Read the functional constraints the way the flow wants them
proc read_top_sdc {} {
  set ::flow_scan_free 1
  read_sdc constraints/frg_top_func.sdc
}

# Give every port that switches a buffer of its own
# Repair can take a port's buffer away and leave the port on a gate. Delay
# cells and diodes count as buffers here.
proc guard_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$term getName] in {clk aclk tck}} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$term getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
        if {![regexp {^sg13g2_(buf|dlygate|antenna)} $master]} {
          set bare 1
        }
      }
    }
    if {!$bare} continue
    lassign [$term getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_buffer -net_name port_net
    incr count
  }
  puts "top: $count ports given a buffer again"
}

# Give hold delay to each bank input on that input's own branch
# A bank input needs 0.35 ns of hold at the fast corner, far more than a
# flop. Repair puts hold delay after the first driver on a path that
# misses, and that driver's net can feed setup-critical branches as well:
# in release 1.5 three delay cells (0.53 ns at the slow corner) stood
# ahead of the top's worst setup path, for the hold of two bank data
# inputs behind one of its four loads (run record "Decoupling", section
# "The top's worst setup path"). So every bank input that misses the
# margin first gets delay cells right at the pin, one a round, while its
# setup slack allows; repair then finds those paths met.
proc pad_bank_hold {margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::bank"] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [string match *CLK [get_property $pin name]]} continue
    if {[get_nets -of_objects $pin] in {"" NULL}} continue
    lappend pins [get_full_name $pin]
  }
  set added 0
  set left 0
  for {set round 0} {$round < 4} {incr round} {
    set short 0
    foreach name $pins {
      set pin [get_pins $name]
      set hold [get_property $pin slack_min]
      if {$hold >= $margin} continue
      set need [expr {$margin - $hold}]
      if {[get_property $pin slack_max] < 3.0 * $need + 0.1} {
        incr left
        continue
      }
      set cell [expr {$need > 0.2 ? "sg13g2_dlygate4sd3_1" : ($need > 0.1 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins $name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name bank_hold -net_name bank_hold_net
      incr added
      incr short
    }
    if {$short == 0} break
  }
  puts "top: $added delay cells at [llength $pins] bank inputs, $left left to repair for their setup"
}

# Size up the drivers of long nets on paths near the limit
# Repair leaves a path alone once it meets the margin, so a smallest-size
# driver can stay on a long net: in release 1.5 the top's worst setup path
# held a sg13g2_buf_1 into 119 fF (0.54 ns) and a sg13g2_xnor2_1 into 69 fF
# (0.74 ns). Each smallest-size driver of a net over 60 fF on a path with
# under 1 ns of setup slack takes the next size (the size after that over
# 100 fF). A gate with no larger size gets a buffer after it. A register
# takes the next size too, since the kit has every scan flop at size 2
# (sg13g2_sdfrbp_2, sg13g2_sdfrbpq_2), but never a buffer: a buffer after
# each of 32 registers took the top's setup slack at global route from
# 0.464 to -0.201 ns (run record "Decoupling").
proc size_long_net_drivers {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sized 0
  set buffered 0
  set todo {}
  set seen {}
  set outputs [concat [get_pins -hierarchical */X] [get_pins -hierarchical */Y] \
    [get_pins -hierarchical */Q] [get_pins -hierarchical */Q_N]]
  foreach pin $outputs {
    if {[get_property $pin is_clock]} continue
    set net [get_nets -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set cap [get_property $net capacitance]
    if {$cap <= 0.06 || [get_property $pin slack_max] >= 1.0} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst isDoNotTouch] || [$inst isFixed]} continue
    set dbnet [[sta::sta_to_db_pin $pin] getNet]
    if {$dbnet eq "NULL" || [$dbnet isDoNotTouch] || [$dbnet isSpecial]} continue
    if {![regexp {^(sg13g2_.*)_1$} [[$inst getMaster] getName] -> stem]} continue
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    lappend todo [list $inst $stem $cap [$dbnet getName]]
  }
  set registers 0
  foreach item $todo {
    lassign $item inst stem cap net
    set register [regexp {^sg13g2_s?dfr} $stem]
    set bigger NULL
    if {$cap > 0.1} {
      set bigger [$db findMaster ${stem}_4]
    }
    if {$bigger eq "NULL"} {
      set bigger [$db findMaster ${stem}_2]
    }
    if {$bigger ne "NULL"} {
      $inst swapMaster $bigger
      incr sized
      incr registers $register
    } elseif {!$register} {
      lassign [$inst getLocation] x y
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name long_net_buffer -net_name long_net
      incr buffered
    }
  }
  puts "top: $sized drivers of long nets sized up ($registers of them registers), $buffered given a buffer"
}

# Take the placement blockages out before the row fill
# The legalizer reads any cell under a hard placement blockage as off its
# row, fill and decap included, so the blockages, which keep logic out of
# their areas, go once the logic is legal, and their rows take decap too.
# Each blockage is noted in a property of the block, from which the ECO
# puts it back for its own legalisation.
proc take_out_blockages {} {
  set block [ord::get_db_block]
  set blockages [$block getBlockages]
  if {[llength $blockages] == 0} {
    puts "top: no placement blockage to take out"
    return
  }
  set noted {}
  foreach blockage $blockages {
    set box [$blockage getBBox]
    lappend noted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
  set property [odb::dbStringProperty_find $block placement_blockages]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block placement_blockages $noted
  } else {
    $property setValue $noted
  }
  puts "top: [llength $noted] placement blockages taken out for the row fill"
}

# Put back the placement blockages that take_out_blockages noted
proc put_back_blockages {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block placement_blockages]
  if {$property eq "NULL"} {
    puts "top: no placement blockage noted"
    return
  }
  foreach item [$property getValue] {
    lassign $item x0 y0 x1 y1 soft density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
      $blockage setSoft
    }
    if {$density > 0} {
      $blockage setMaxDensity $density
    }
  }
  puts "top: [llength [$property getValue]] placement blockages put back"
}

# Split placed points {x y item} in halves across their wider side
# Returns groups of at most limit points, as many of them full as the
# count allows.
proc split_by_place {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  set cut [expr {($groups + 1) / 2 * $limit}]
  concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_by_place [lrange $sorted $cut end] $limit]
}

# Drive a group of a net's loads from a new buffer near their centre
# The buffer stands on the load nearest the centre, which lies on the
# rows. Its size follows the group's load, taken as 4 fF a pin and
# 0.23 fF a micron of the group's half perimeter (the kit's 0.17 fF/um on
# a Steiner tree about a third longer).
proc drive_group {net group name} {
  set block [ord::get_db_block]
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
  set spread [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set load [expr {0.004 * [llength $group] + 0.00023 * $spread}]
  set cell [expr {$load < 0.06 ? "sg13g2_buf_2" : ($load < 0.15 ? "sg13g2_buf_4" : ($load < 0.35 ? "sg13g2_buf_8" : "sg13g2_buf_16"))}]
  set place [lindex [lsort -integer -index 3 [lmap point $group {
    list {*}$point [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
  }]] 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [lindex $place 0] [lindex $place 1]
  $buffer setPlacementStatus PLACED
  $output setDoNotTouch 1
  return $buffer
}

# Repeaters and wide nets behind the reset synchronizers
# The search runs from each synchronizer's second flop through the
# test-mode mux and the buffers and inverters after it. Returns the
# buffers and, for each net with more loads than the limit, the net, its
# synchronizer and its load count.
proc reset_network {limit} {
  set block [ord::get_db_block]
  set buffers {}
  set wide {}
  foreach sync [$block getInsts] {
    if {![string match {*_reset.second$*} [$sync getName]]} continue
    set nets [list [[$sync findITerm Q] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
          lappend nets [[$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] getNet]
          if {[string match sg13g2_buf_* $master]} {
            lappend buffers $inst
          }
        }
        incr loads
      }
      if {$loads > $limit} {
        lappend wide [list $net [$sync getName] $loads]
      }
    }
  }
  list $buffers $wide
}

# Build a buffer tree on every wide reset net
# Repair fans a net of thousands of loads out as a chain of buffers with a
# few loads each, and the timing-driven global placement keeps what its
# own repair adds: in release 1.6 the far flops of the core clock's reset
# sat 36 buffers behind the synchronizer's test-mode mux. So every buffer
# behind the synchronizers is taken out first, and each net left with more
# than 8 loads is split by place into groups of 8 under buffers, level by
# level, until 8 or fewer are left, which hang from a root buffer at their
# centre. The synchronizer and its test-mode mux move beside the root of
# their widest tree, because the placer can leave them far from the loads
# (1.7 mm in a trial, where repair then chained 17 buffers ahead of the
# root). Repair can still resize the tree's buffers but adds none to its
# nets, so the tree must meet the slew and load limits as built.
proc build_reset_trees {{limit 8}} {
  set removed 0
  foreach buffer [lindex [reset_network $limit] 0] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  set count 0
  set moved {}
  foreach item [lsort -integer -decreasing -index 2 [lindex [reset_network $limit] 1]] {
    lassign $item net sync sinks
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set levels 0
    while {[llength $loads] > $limit} {
      incr levels
      set points [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $x $y $iterm
      }]
      set loads {}
      foreach group [split_by_place $points $limit] {
        set buffer [drive_group $net $group reset_tree_$count]
        lappend loads [$buffer findITerm A]
        incr count
      }
    }
    set points [lmap iterm $loads {
      lassign [$iterm getAvgXY] found x y
      list $x $y $iterm
    }]
    set root [drive_group $net $points reset_tree_$count]
    incr count
    incr levels
    set prefix [lindex [split $sync .] 0].
    if {$prefix ni $moved} {
      lappend moved $prefix
      lassign [$root getLocation] x y
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      foreach inst [list [$driver getInst] {*}[lmap inst [[ord::get_db_block] getInsts] {
        expr {[string first $prefix [$inst getName]] == 0 ? $inst : [continue]}
      }]] {
        $inst setLocation $x $y
      }
    }
    puts "top: reset net [$net getName] from $sync, $sinks loads, tree of $levels levels"
  }
  global_connect
  puts "top: $removed buffers taken off the reset nets, $count put in their trees"
}

# Note where the row fill stands, and take it out
# Returns each fill and decap cell with its master, place and orientation.
proc take_out_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      lappend fill [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return $fill
}

# Put the decap back where the cells left its sites free, then fill the rest
# Decap cells keep their places, and the wires that were routed round them,
# wherever the ECO changed nothing. Plain fill is not put back: a gap that
# the ECO opened beside old plain fill would otherwise join it into a run of
# four or more sites without decap (run record "Decoupling"). Every gap
# left is filled anew, decap first. Both happen before detailed routing, so
# the router sees every decap cell's Metal1.
proc put_back_fill {fill cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [expr {round([ord::microns_to_dbu 0.48])}]
  set row [expr {round([ord::microns_to_dbu $::row_height])}]
  set taken {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row} {
        dict set taken $x,$y 1
      }
    }
  }
  set kept 0
  set dropped 0
  set plain 0
  foreach item $fill {
    lassign $item master x y orient
    if {![regexp {^sg13g2_decap_} $master]} {
      incr plain
      continue
    }
    set width [[$db findMaster $master] getWidth]
    set free 1
    for {set sx $x} {$sx < $x + $width} {incr sx $site} {
      if {[dict exists $taken $sx,$y]} {
        set free 0
        break
      }
    }
    if {!$free} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] "ECO_FILL_$kept"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  filler_placement $cells
  puts "top: $kept decap cells kept in place, $dropped taken by the ECO's cells, $plain plain fill cells and every gap filled anew"
  clear_fill_runs $cells
}

# Runs of plain fill four or more sites long, per row
# Returns each run's box (x0 y0 x1 y1) and its fill cells.
proc plain_fill_runs {} {
  set block [ord::get_db_block]
  set site [expr {round([ord::microns_to_dbu 0.48])}]
  set rows {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
  }
  set runs {}
  dict for {y cells} $rows {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 y1 inst
      if {[llength $run] && $x0 != [lindex $run end 1]} {
        lappend runs $run
        set run {}
      }
      lappend run $cell
    }
    if {[llength $run]} {
      lappend runs $run
    }
  }
  set long {}
  foreach run $runs {
    set x0 [lindex $run 0 0]
    set x1 [lindex $run end 1]
    if {$x1 - $x0 >= 4 * $site} {
      set insts {}
      foreach cell $run {
        lappend insts [lindex $cell 3]
      }
      set y0 [[[lindex $insts 0] getBBox] yMin]
      lappend long [list $x0 $y0 $x1 [lindex $run 0 2] $insts]
    }
  }
  return $long
}

# Open runs of plain fill that the ECO left over old Metal1 for decap
# A gap that the ECO opened beside sites where plain fill stood can hold
# Metal1 that the router laid over that fill, and the fill placement puts
# no decap over a wire. The wires of every net that has Metal1 or a Via1
# in such a run are taken out, to be routed again with the ECO's own nets,
# and the run is filled again, decap first. Every net is searched, since
# under the strips that the floorplan once blocked the nearest cell of a
# net with Metal1 there can stand more than 20 um away.
proc clear_fill_runs {cells} {
  set block [ord::get_db_block]
  set runs [plain_fill_runs]
  if {[llength $runs] == 0} {
    puts "top: no run of four or more sites holds plain fill alone"
    return
  }
  foreach run $runs {
    foreach inst [lindex $run 4] {
      odb::dbInst_destroy $inst
    }
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    set hit 0
    while {!$hit && [$itr next $shape]} {
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ne "Metal1"} continue
      foreach run $runs {
        lassign $run x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  filler_placement $cells
  puts "top: [llength $runs] runs of plain fill opened, $cleared nets' wires taken out over them, [llength [plain_fill_runs]] runs left"
}

# Report a stage's timing into its own report
proc report_stage {stage} {
  set file $::out/reports/$stage.txt
  file mkdir $::out/reports
  puts "top: timing of $stage into $file"
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 5 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
