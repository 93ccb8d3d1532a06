# Netlist with supply pins

read_db $::env(SUPPLY_DB)
set block [ord::get_db_block]
set design [$block getName]

# Read the domains and supply nets of the power intent
# The UPF is Tcl, so it is evaluated in a child interpreter that records
# the three commands needed here and ignores every other one.
set domains {}
set scope_domain ""
set upf_nets {}
proc upf_domain {name args} {
  set elements {}
  if {[set at [lsearch $args -elements]] >= 0} { set elements [lindex $args [expr {$at + 1}]] }
  if {"-include_scope" in $args} { set ::scope_domain $name }
  dict set ::domains $name elements $elements
}
proc upf_net {name args} { lappend ::upf_nets $name }
proc upf_primary {domain args} {
  dict set ::domains $domain power [lindex $args [expr {[lsearch $args -primary_power_net] + 1}]]
  dict set ::domains $domain ground [lindex $args [expr {[lsearch $args -primary_ground_net] + 1}]]
}
if {[info exists ::env(SUPPLY_UPF)] && $::env(SUPPLY_UPF) ne ""} {
  set upf [interp create -safe]
  $upf eval {proc unknown args {}}
  $upf alias create_power_domain upf_domain
  $upf alias create_supply_net upf_net
  $upf alias set_domain_supply_net upf_primary
  set channel [open $::env(SUPPLY_UPF)]
  $upf eval [read $channel]
  close $channel
  interp delete $upf
  set expected [lsort -unique $upf_nets]
} else {
  set expected [lsort -unique $::env(SUPPLY_NETS)]
}

# Check the supply nets
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
}
set names [lsort [lmap net $supplies { $net getName }]]
if {$names ne $expected} {
  puts "supply: FAIL $design has supply nets $names, the power intent $expected"
  exit 1
}

# Check that every instance takes the primary supplies of its domain
set faults 0
if {[dict size $domains] > 0} {
  set domain_of {}
  dict for {name domain} $domains {
    foreach element [dict get $domain elements] { dict set domain_of $element $name }
  }
  set counts {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $scope_domain}]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} { continue }
      set want [dict get $domains $domain [expr {$type eq "POWER" ? "power" : "ground"}]]
      set net [$iterm getNet]
      set have [expr {$net eq "NULL" || $net eq "" ? "nothing" : [$net getName]}]
      if {$have ne $want} {
        if {[incr faults] <= 10} {
          puts "supply: FAIL $name [[$iterm getMTerm] getName] is on $have, not on $want of $domain"
        }
      }
    }
    dict incr counts $domain
  }
  dict for {domain count} $counts {
    puts "supply: $count instances in $domain on [dict get $domains $domain power] and [dict get $domains $domain ground]"
  }
}
if {$faults > 0} {
  puts "supply: FAIL $faults supply pins are off their domain's nets"
  exit 1
}

# Give every supply net one port of its own name
# The top enters each rail at several taps, each a pin of its own
# (VDD_tap_north0 and so on), while the power intent names one supply
# port a rail. The taps are joined into that port in the written netlist
# only, and the database is not saved.
foreach net $supplies {
  set terms [$net getBTerms]
  foreach term [lrange $terms 1 end] {
    odb::dbBTerm_destroy $term
  }
  set term [lindex $terms 0]
  if {$term ne "" && [$term getName] ne [$net getName]} {
    $term rename [$net getName]
  }
}

write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
puts "supply: wrote [file tail $::env(SUPPLY_NETLIST)] with supply ports $names"
