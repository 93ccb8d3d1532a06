# Netlist copy without some ports

set strip_db $::env(STRIP_DB)
set strip_ports $::env(STRIP_PORTS)
set strip_out $::env(STRIP_OUT)
read_db $strip_db
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $strip_ports {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {!$removed} {
  error "netlist: no port matches $strip_ports"
}
write_verilog $strip_out
puts "netlist: wrote $strip_out without $removed ports"
