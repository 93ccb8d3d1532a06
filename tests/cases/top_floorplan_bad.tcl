# Damaged top placement

# Swap the first two west pins and turn a south engine over, each of which
# the floorplan check must report.
source flow/top/settings.tcl
load_stage 4_place slow
set block [ord::get_db_block]

# Swap the pins of desc0_valid and desc1_valid
set first [lindex [[$block findBTerm desc0_valid] getBPins] 0]
set second [lindex [[$block findBTerm desc1_valid] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first {*}$second_shape
odb::dbBox_create $second {*}$first_shape

# Mirror engine 3
set inst [$block findInst u_engine3]
$inst setPlacementStatus PLACED
$inst setOrient MX

file mkdir $out/bad
write_db $out/bad/4_place.odb
puts "bad: wrote $out/bad/4_place.odb"
