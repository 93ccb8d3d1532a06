# Placed engine broken four ways for the stage checks

# Break the placed engine once for each kind of fault that the placement
# stage must stop on, then run its checks, which must fail on all four.
source flow/engine/settings.tcl
load_stage 3_place slow
read_flow_sdc
read_sdc tests/cases/engine_unmatched.sdc
set block [ord::get_db_block]

# Add an output port with no output delay
set flop [$block findInst [lindex [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" ? [$inst getName] : [continue]}}]] 0]]
set net [[$flop findITerm Q] getNet]
set probe [odb::dbBTerm_create $net probe]
$probe setIoType OUTPUT
puts "case: output probe on [$net getName]"

# Move one SRAM onto another
set rams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
lassign [[lindex $rams 1] getLocation] x y
[lindex $rams 0] setPlacementStatus PLACED
[lindex $rams 0] setLocation $x $y
[lindex $rams 0] setPlacementStatus FIRM
puts "case: [[lindex $rams 0] getName] moved onto [[lindex $rams 1] getName]"

# Take one cell off its supply
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    puts "case: [$inst getName] VDD left open"
    break
  }
}

set check_stage broken
set check_sdc {constraints/frg_engine_func.sdc tests/cases/engine_unmatched.sdc}
source flow/common/stage_checks.tcl
