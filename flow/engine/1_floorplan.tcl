# Engine floorplan

source flow/engine/settings.tcl
read_libraries slow [list $sram]
read_verilog $::env(ENGINE_NETLIST)
link_design $design
read_sdc constraints/frg_engine_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized cells and the SRAMs
set cell_area 0.0
set flops 0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend rams $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "sg13g2_dfrbp_1"} {
    incr flops
  }
}
if {[llength $rams] != 4} {
  error "floorplan: expected 4 context SRAMs, found [llength $rams]"
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

# Size the cell area after scan, tree and repair
# A stand-in netlist names the planned area in ENGINE_CELL_AREA instead.
set scan_growth [expr {$flops * (18.24 - 13.92) * 3.78}]
set placed_area [expr {$cell_area + $scan_growth}]
if {[info exists ::env(ENGINE_CELL_AREA)] && $::env(ENGINE_CELL_AREA) ne ""} {
  set placed_area $::env(ENGINE_CELL_AREA)
}
set final_area [expr {$placed_area * $tree_and_repair_growth}]
puts [format "floorplan: cells %.0f um2 with %d flops, %.0f um2 with scan, %.0f um2 after tree and repair" \
  $cell_area $flops $placed_area $final_area]

# Size the pin channel from the port count
# Pins stand on Metal2 and Metal4, each layer's vertical tracks 0.48 um
# apart, and may take pin_track_share of the tracks in the channel.
set ports [llength [$block getBTerms]]
set pin_span [expr {$ports * 0.48 / (2 * $pin_track_share)}]
set width [expr {ceil((2 * $ram_width + $pin_span + 2 * $sram_halo) / 0.48) * 0.48 + 2 * $edge_x}]
set channel [expr {$width - 2 * $edge_x - 2 * $ram_width}]
puts [format "floorplan: %d ports need %.1f um of channel, %.2f um with halos and whole sites" $ports $pin_span $channel]

# Size the outline at the target utilization
set site_height 3.78
set core_width [expr {$width - 2 * $edge_x}]
set core_area [expr {$final_area / $utilization + 4 * $ram_width * $ram_height}]
set rows [expr {int(ceil($core_area / $core_width / $site_height))}]
set free_area [expr {$frozen_rows * $site_height * $core_width - 4 * $ram_width * $ram_height}]
puts [format "floorplan: the netlist asks for %d rows, the outline stays at %d, %.1f%% of the free area after tree and repair" \
  $rows $frozen_rows [expr {100.0 * $final_area / $free_area}]]
set rows $frozen_rows
set height [expr {$rows * $site_height + 2 * $edge_y}]
puts [format "floorplan: outline %.2f x %.2f um, core %.2f x %.2f um, %d rows, band %.1f um" \
  $width $height $core_width [expr {$rows * $site_height}] $rows [expr {$rows * $site_height - 2 * $ram_height}]]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $edge_x $edge_y [expr {$width - $edge_x}] [expr {$height - $edge_y}]] -site CoreSite
make_kit_tracks

# Place the SRAMs in a 2 x 2 facing the band
# Pins lie on the bottom edge in R0, so the upper pair is R0 and the lower pair MX.
set upper [format %.3f [expr {$height - $edge_y - $ram_height}]]
set right [format %.3f [expr {$width - $edge_x - $ram_width}]]
set slots [list [list $edge_x $upper R0] [list $right $upper R0] [list $edge_x $edge_y MX] [list $right $edge_y MX]]
foreach ram $rams slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orient -exact
  $ram setPlacementStatus FIRM
  puts "floorplan: [$ram getName] at $x $y $orient"
}

# Cut rows under the SRAMs and their halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Keep logic out of the pin channel
# A soft blockage still lets repair put port buffers there, while global
# placement leaves the channel's tracks to the pin wires.
set channel_left [expr {$edge_x + $ram_width + $sram_halo}]
set channel_right [expr {$width - $edge_x - $ram_width - $sram_halo}]
set channel_bottom [expr {$height - $edge_y - $ram_height}]
set channel_blockage [odb::dbBlockage_create $block \
  [expr {round($channel_left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
  [expr {round($channel_right * $dbu)}] [expr {round($height * $dbu)}]]
$channel_blockage setSoft

# Order the pins by interface, buses from the most significant bit
# Descriptor and verdict pins take the west end of the channel, nearest the
# top's west strip, and the clock the middle.
set pin_groups {
  desc_valid desc_ready desc_data vrd_valid vrd_code vrd_handle
  bgt_req_valid bgt_req_key bgt_credit bgt_rsp_valid bgt_rsp_over
  clk rst_n eng_idle eng_ready mbist_start mbist_done mbist_fail
  cfg_hash_key cfg_min_first cfg_ctx_timeout time_now
  scan_en test_mode scan_in scan_out
}
set ordered {}
foreach group $pin_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$name eq $group} {
      lappend members [list -1 $name]
    } elseif {[regexp "^${group}\\\[(\[0-9\]+)\\\]$" $name -> bit]} {
      lappend members [list $bit $name]
    }
  }
  if {![llength $members]} {
    error "floorplan: no port of group $group"
  }
  foreach member [lsort -integer -decreasing -index 0 $members] {
    lappend ordered [lindex $member 1]
  }
}
if {[llength $ordered] != $ports} {
  error "floorplan: [expr {$ports - [llength $ordered]}] ports are in no pin group"
}

# Place the pins on the north edge of the channel
# Neighbours alternate between Metal2 and Metal4, so each layer has a pin
# on every second track.
set centre [expr {$width / 2.0}]
set first [expr {round(($centre - ($ports - 1) * 0.24) / 0.48) * 0.48}]
set index 0
foreach name $ordered {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  set x [expr {$first + $index * 0.48}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$height - 0.5}]] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d pins from x %.2f to %.2f" $ports $first [expr {$first + ($ports - 1) * 0.48}]]

# Swap in the scan flops
set scan_plain sg13g2_dfrbp_1
set scan_twin sg13g2_sdfrbp_1
source flow/common/scan_swap.tcl

# Save
write_db $out/1_floorplan.odb
