# Top pin placement

source flow/top/settings.tcl
load_stage 1_floorplan {slow}
source $out/plan.tcl

# List the west pins in the parser's frozen order
# Valids, readies, then each descriptor field for ports 0 to 3, each bus from
# its most significant bit, then the verdict's valids, codes and handles.
proc west_order {} {
  set names {}
  foreach signal {valid ready} {
    foreach port {0 1 2 3} {
      lappend names desc${port}_$signal
    }
  }
  set fields {{135 104} {103 72} {71 56} {55 48} {47 35} {34 19} {18 18} {17 0}}
  foreach field $fields {
    lassign $field high low
    foreach port {0 1 2 3} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "desc${port}_data\[$bit\]"
      }
    }
  }
  foreach port {0 1 2 3} {
    lappend names vrd${port}_valid
  }
  foreach bus {{code 3} {handle 17}} {
    lassign $bus name high
    foreach port {0 1 2 3} {
      for {set bit $high} {$bit >= 0} {incr bit -1} {
        lappend names "vrd${port}_$name\[$bit\]"
      }
    }
  }
  return $names
}

# List a bus from its most significant bit
proc bus {name high} {
  set names {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# List the north pins, from west to east
# AXI4-Lite, then clocks, resets and power, then test, so that each group
# enters the channel beside the logic that it reaches in the band.
proc north_order {} {
  set names {}
  lappend names s_axi_awvalid s_axi_awready {*}[bus s_axi_awaddr 11]
  lappend names s_axi_wvalid s_axi_wready {*}[bus s_axi_wdata 31] {*}[bus s_axi_wstrb 3]
  lappend names s_axi_bvalid s_axi_bready {*}[bus s_axi_bresp 1]
  lappend names s_axi_arvalid s_axi_arready {*}[bus s_axi_araddr 11]
  lappend names s_axi_rvalid s_axi_rready {*}[bus s_axi_rdata 31] {*}[bus s_axi_rresp 1]
  lappend names aclk aresetn clk rst_n pwr_good pwr_sw_en irq
  lappend names tck tms tdi tdo trst_n scan_en test_mode
  lappend names {*}[bus scan_in 19] {*}[bus scan_out 19]
  return $names
}

# Check that every port is listed exactly once
proc missing_from {a b} {
  lmap name $a { if {$name in $b} continue; set name }
}
set listed [concat [west_order] [north_order]]
set ports [lmap term [[ord::get_db_block] getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  $term getName
}]
if {[lsort $listed] ne [lsort $ports] || [llength $listed] != [llength [lsort -unique $listed]]} {
  puts stderr "top: pin lists and ports differ"
  puts stderr "  not placed: [missing_from $ports $listed]"
  puts stderr "  not ports: [missing_from $listed $ports]"
  exit 1
}

# Place the west pins down the band
# Layers alternate, so each layer's pins stand two pitches apart.
set names [west_order]
set span [expr {([llength $names] - 1) * $west_pitch}]
set top_y [expr {round(($centre_y + $span / 2) / 0.42) * 0.42}]
set index 0
foreach name $names {
  set layer [lindex $west_layers [expr {$index % 2}]]
  set y [expr {$top_y - $index * $west_pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0.5 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  incr index
}
puts "top: [llength $names] west pins from y [format %.2f $top_y] down [format %.2f $span] um"

# Place the north pins over the centre channel
set names [north_order]
set span [expr {([llength $names] - 1) * $north_pitch}]
set left_x [expr {round(($centre_x - $span / 2) / 0.48) * 0.48}]
set index 0
foreach name $names {
  set layer [lindex $north_layers [expr {$index % 2}]]
  set x [expr {$left_x + $index * $north_pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.2 1.0} -force_to_die_boundary
  incr index
}
puts "top: [llength $names] north pins from x [format %.2f $left_x] over [format %.2f $span] um"

write_db $out/2_pins.odb
puts "top: wrote $out/2_pins.odb"
