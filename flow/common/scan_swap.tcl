# Scan flop swap

# Replace every flop of scan_plain with its twin scan_twin
# The twin's own pins (SCD, SCE) stay open until the chains are stitched.
set block [ord::get_db_block]
set twin [[ord::get_db] findMaster $scan_twin]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_plain} {
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan: swapped $swapped $scan_plain for $scan_twin"
