# Top floorplan

source flow/top/settings.tcl

# Round a length up or down to a grid
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Read the netlist
read_libraries {slow} {} $macro_lefs $macro_libs
read_verilog $::env(TOP_NETLIST)
link_design $design
read_top_sdc
set block [ord::get_db_block]

# Find the engines and banks
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set engines [instances_of $engine]
set banks [instances_of $bank]
if {[llength $engines] != 4 || [llength $banks] != 4} {
  puts stderr "top: found [llength $engines] engines and [llength $banks] banks, expected four of each"
  exit 1
}

# Read the outlines
set engine_master [[lindex $engines 0] getMaster]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
puts "top: engine $engine_width x $engine_height, bank $bank_width x $bank_height"

# Size the band
# The band's top edge lands on a row, so that the rows under the north
# engines are cut cleanly.
set band_needed [expr {2 * $bank_clearance + 2 * $bank_height + $bank_gap}]
set band [expr {[snap_up [expr {$engine_height + $band_needed}] $row_height] - $engine_height}]

# Size the die
set core_width [snap_up [expr {$west_strip + 2 * $engine_width + $channel + $east_margin}] $site_width]
set core_height [snap_up [expr {2 * $engine_height + $band}] $row_height]
set die_width $core_width
set die_height [expr {$core_height + 2 * $edge_margin}]
puts "top: band $band, die $die_width x $die_height"
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $core_width [expr {$edge_margin + $core_height}]]
make_kit_tracks

# Place the engines
# The north row is mirrored and the south row is upright, so that every
# engine's pin edge faces the band. Engine e sits at column e % 2 and row
# e / 2, counted from the north-west.
set column_x [list $west_strip [snap_up [expr {$west_strip + $engine_width + $channel}] $site_width]]
set row_y [list [expr {$edge_margin + $core_height - $engine_height}] $edge_margin]
set row_orientation {MX R0}
foreach inst $engines {
  regexp {(\d+)$} [$inst getName] -> index
  set x [lindex $column_x [expr {$index % 2}]]
  set y [lindex $row_y [expr {$index / 2}]]
  set orientation [lindex $row_orientation [expr {$index / 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "top: [$inst getName] at $x $y $orientation"
}

# Place the banks
# The 2 x 2 sits on the band's centre, with the north channel's mouth
# between its columns. The upper pair is upright and the lower pair
# mirrored, so all pins face the gap.
set band_bottom [expr {$edge_margin + $engine_height}]
set centre_x [expr {$west_strip + $engine_width + $channel / 2}]
set centre_y [expr {$band_bottom + $band / 2}]
set bank_x [list \
  [snap_down [expr {$centre_x - $bank_channel / 2 - $bank_width}] $site_width] \
  [snap_up [expr {$centre_x + $bank_channel / 2}] $site_width]]
set bank_y [list \
  [snap_up [expr {$centre_y + $bank_gap / 2}] 0.01] \
  [snap_down [expr {$centre_y - $bank_gap / 2 - $bank_height}] 0.01]]
set index 0
foreach inst $banks {
  set x [lindex $bank_x [expr {$index % 2}]]
  set y [lindex $bank_y [expr {$index / 2}]]
  set orientation [lindex {R0 MX} [expr {$index / 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "top: [$inst getName] at $x $y $orientation"
  incr index
}

# Cut the rows
# Pieces under 20 um, such as the east margin beside the engines, are
# dropped, because no grid strap reaches them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# Swap in the scan flops
set scan_plain sg13g2_dfrbp_1
set scan_twin sg13g2_sdfrbp_1
source flow/common/scan_swap.tcl

# Return the test clock's flops to plain ones
# The TAP and its synchronizers stay off the chains.
set unscanned 0
set plain_master [[ord::get_db] findMaster $scan_plain]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_twin || [clock_port $inst] ne "tck"} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $plain_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  incr unscanned
}
puts "top: $unscanned tck flops left unscanned"

# Keep cells out of the strips between the banks and the engines
# Those strips carry the buses to the east engines past the banks. A cell
# stranded there reaches the band's middle only across a bank, where
# Metal2 to Metal4 are blocked. The centre between the bank columns stays
# open from one row of engines to the other.
set upper_top [expr {[lindex $bank_y 0] + $bank_height}]
set lower_bottom [lindex $bank_y 1]
foreach left $bank_x {
  set right [expr {$left + $bank_width}]
  create_blockage -region [list $left $upper_top $right [expr {$band_bottom + $band}]]
  create_blockage -region [list $left $band_bottom $right $lower_bottom]
}

# Record the plan for later stages
set plan [open $out/plan.tcl w]
foreach name {die_width die_height core_width core_height band band_bottom centre_x centre_y engine_width engine_height} {
  puts $plan [list set ::$name [set $name]]
}
close $plan

write_db $out/1_floorplan.odb
puts "top: wrote $out/1_floorplan.odb"
