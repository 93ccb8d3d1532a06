# Static drop of the top's grid at the floorplan

source flow/top/settings.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_grid"}]
load_stage $stage {typ}
set block [ord::get_db_block]
set report $out/reports/ir_$stage.txt
file mkdir $out/reports $out/ir

# Set the estimated flood power
# An engine draws 45 to 55 mW in the flood and a budget bank a few mW at
# one read-modify-write every two cycles. The upper figures are taken. From
# placement on, the top's own cells add their power at the timer's default
# activity.
set engine_mw 55.0
set bank_mw 5.0
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $engine} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_mw * 1e-3}]
    incr count
  } elseif {$master eq $bank} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}]
    incr count
  }
}
if {$count != 8} {
  puts stderr "ir_floorplan: found $count engines and banks, expected 8"
  exit 1
}

# Feed each rail at its taps
proc write_sources {name file} {
  set channel [open $file w]
  set taps 0
  foreach term [[[ord::get_db_block] findNet $name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set size [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
        puts $channel "$x,$y,$size,1.2"
        incr taps
      }
    }
  }
  close $channel
  return $taps
}

# Solve each rail
set channel [open $report w]
if {$stage ne "3_grid"} {
  read_top_sdc
}
puts $channel "Static drop at $stage: engines $engine_mw mW, banks $bank_mw mW, typical corner, sources at the taps"
foreach name {VDD_SW VSS VDD} {
  set taps [write_sources $name $out/ir/$name.vsrc]
  puts "ir_floorplan: $name from $taps taps"
  if {$taps == 0} {
    puts stderr "ir_floorplan: $name has no taps"
    exit 1
  }
  with_output_to_variable text {
    analyze_power_grid -net $name -vsrc $out/ir/$name.vsrc -voltage_file $out/ir/$name.voltage.csv
  }
  puts $text
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $text -> drop]} {
    puts stderr "ir_floorplan: no worst drop in the report of $name"
    exit 1
  }
  set percent [expr {100.0 * $drop / 1.2}]
  puts $channel [format "%-7s %2d taps  worst drop %6.2f mV  %5.3f %%" $name $taps [expr {$drop * 1e3}] $percent]
  puts [format "ir_floorplan: %s worst drop %.2f mV, %.3f %%" $name [expr {$drop * 1e3}] $percent]
}
close $channel
puts "ir_floorplan: wrote $report"
