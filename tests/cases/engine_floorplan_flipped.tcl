# Engine floorplan with a lower SRAM turned away from the band

# Turn the first lower SRAM to R0, so that its pins face the south edge,
# and write the result for the floorplan check, which must then fail.
read_db $::env(ENGINE_OUT)/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to R0"
    break
  }
}
file mkdir $::env(ENGINE_OUT)/tests
write_db $::env(ENGINE_OUT)/tests/flipped.odb
