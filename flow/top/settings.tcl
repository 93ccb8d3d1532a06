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
# middle, with a clearance to the engines above and below.
set west_strip 100.32
set channel 60.0
set east_margin 10.08
set edge_margin 37.8
set bank_gap 120.96
set bank_clearance 40.32
set bank_channel 60.0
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
# Top signals stop at TopMetal1, which leaves TopMetal2 to the grid. Metal2
# carries the cells' pin access, so its global-route capacity is reduced
# most. The reductions hold for routing alone, because the placer would
# read them as congestion.
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.15 TopMetal1 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing ECO
# The ECO times on the routed wires' own parasitics, so its margins cover
# only the nets that it routes again.
set eco_setup_margin 0.05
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
