# Hand-off constraints of one mode and corner

set level $::env(HANDOFF_LEVEL)
source flow/$level/settings.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set raw $::env(HANDOFF_RAW)
set stage [dict get {engine 7_fill top 8_fill} $level]
set sdc constraints/${design}_$mode.sdc
foreach file [list $out/$stage.odb $out/${stage}_$corner.spef $sdc] {
  if {![file exists $file]} {
    puts "handoff: FAIL no file $file"
    exit 1
  }
}

# Read the routed level and its wires at this corner
# The parasitics come ahead of the constraints, as in sign-off, so that the
# register nearest the mean clock arrival is chosen on the routed wires.
load_stage $stage $corner
read_spef $out/${stage}_$corner.spef

# Read the project's constraints for this mode
set ::clock_tree_built 1
read_sdc $sdc

# Write them out as the timer holds them
write_sdc -digits 6 $raw

# Record each budget's reference and the clock's mean arrival
set facts [open $raw.facts w]
puts $facts "level $level"
puts $facts "design $design"
puts $facts "mode $mode"
puts $facts "corner $corner"
puts $facts "stage $stage"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] < 4} {
    puts $facts "clock $name port [get_full_name [lindex [get_property $clock sources] 0]] reference none"
    continue
  }
  set pin [lindex $words 3]
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "handoff: FAIL no rising arrival of $name at [get_full_name $pin]"
    exit 1
  }
  set arrival [expr {($early + $late) / 2.0}]
  puts $facts [format "clock %s port %s reference %s arrival %.6f mean %.6f" $name \
    [get_full_name [lindex [get_property $clock sources] 0]] [get_full_name $pin] $arrival \
    [mean_clock_arrival $name]]
}
close $facts
puts "handoff: $design $mode $corner written to $raw"
