# Engine static IR drop at the estimated flood power

source flow/engine/settings.tcl
load_stage 3_place typ
read_sdc constraints/frg_engine_func.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Share out the flood power
# Each SRAM reads and writes once every two cycles (68.9 pJ and 80.0 pJ at
# the typical corner), and the logic takes the rest of the upper estimate
# of 55 mW, spread by cell area.
set sram_power [expr {(68.9e-12 + 80.0e-12) * 120e6 / 2}]
set engine_power 55e-3
set rams {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend rams $inst
  } elseif {![$master isFiller]} {
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    lappend cells [list $inst $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
set logic_power [expr {$engine_power - [llength $rams] * $sram_power}]
foreach ram $rams {
  set_pdnsim_inst_power -inst [$ram getName] -power $sram_power
}
foreach cell $cells {
  lassign $cell inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_power * $area / $cell_area}]
}
puts [format "ir: %d SRAMs at %.2f mW, logic %.2f mW over %d cells, %.1f mW in all" \
  [llength $rams] [expr {$sram_power * 1e3}] [expr {$logic_power * 1e3}] [llength $cells] [expr {$engine_power * 1e3}]]

# Solve each rail, fed along its TopMetal1 pins
set supply 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -fed_at_ports -voltage_file $out/reports/ir_$net.csv \
    -enable_em -em_outfile $out/reports/ir_${net}_current.csv
  set worst 0.0
  set channel [open $out/reports/ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $channel
  puts [format "ir: %s worst static drop %.3f mV, %.3f%% of %.1f V, against 0.4%%" \
    $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply]
}
