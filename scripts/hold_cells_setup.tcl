# Setup slack through the hold cells of a top stage

# Loads one corner of a top stage and gives, for every cell that hold
# repair or the bank inputs' padding added, the worst setup slack of the
# paths through its output. A hold cell on a path within the limit given
# by HOLD_SETUP_LIMIT is listed by name, and fails the check: a hold fix
# belongs on the branch whose hold needs it, not on a net that a
# setup-critical path shares.
source flow/top/settings.tcl
set corner $::env(TRACE_CORNER)
set stage $::env(TRACE_STAGE)
set limit $::env(HOLD_SETUP_LIMIT)
load_stage $stage $corner
set ::clock_tree_built 1
read_sdc constraints/frg_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/${stage}_$corner.spef

set count 0
set near 0
set worst ""
foreach cell [get_cells -filter "name =~ hold* || name =~ bank_hold*"] {
  set name [get_full_name $cell]
  if {![regexp {^(bank_)?hold[0-9]+$} $name]} continue
  incr count
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_name $name
  }
  if {$slack < $limit} {
    incr near
    puts [format "hold_cells: FAIL %s %s, setup slack %.3f ns through it" $name [get_property $cell ref_name] $slack]
  }
}
if {$count == 0} {
  puts "hold_cells: FAIL no hold cell found in $stage"
  exit 1
}
puts [format "hold_cells: %d hold cells in %s at the %s corner, %d on paths under %.3f ns of setup slack, worst %.3f ns at %s" \
  $count $stage $corner $near $limit $worst $worst_name]
if {$near > 0} {
  exit 1
}
