# Burst window after the clock edge

source $::env(DROOP_SETTINGS)
load_stage $::env(DROOP_STAGE) typ
set ::clock_tree_built 1
read_sdc $::env(DROOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DROOP_SPEF)
set clock [get_clocks $::env(DROOP_CLOCK)]

# Find the earliest and latest clock edge at the clock's registers
set clock_min ""
set clock_max ""
set clock_count 0
foreach pin [all_registers -clock_pins -clock $clock] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  incr clock_count
  if {$clock_min eq "" || $early < $clock_min} {
    set clock_min $early
    set clock_min_pin [get_full_name $pin]
  }
  if {$clock_max eq "" || $late > $clock_max} {
    set clock_max $late
    set clock_max_pin [get_full_name $pin]
  }
}
if {$clock_count == 0} {
  puts "droop_timing: FAIL no register clock pin has an arrival"
  exit 1
}

# Find the latest data arrival at a register input, on paths that a register
# launches at this edge. Paths from input ports are left out: their arrival
# is the constraints' budget, not this level's own switching, and a later
# arrival would spread the charge over a longer burst.
set data_max ""
set data_count 0
set ends [find_timing_paths -from [all_registers -clock_pins -clock $clock] \
  -to [all_registers -data_pins -clock $clock] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  set points [get_property $end points]
  if {[llength $points] == 0} {
    continue
  }
  set last [lindex $points end]
  set late [get_property $last arrival]
  if {$late eq ""} {
    continue
  }
  incr data_count
  if {$data_max eq "" || $late > $data_max} {
    set data_max $late
    set data_max_pin [get_full_name [get_property $last pin]]
  }
}
if {$data_count == 0} {
  puts "droop_timing: FAIL no register data pin has an arrival from a register"
  exit 1
}

# The latest arrival from any start, input ports included, for the record
set any_max ""
foreach pin [all_registers -data_pins -clock $clock] {
  set late [get_property $pin arrival_max]
  if {$late ne "" && ($any_max eq "" || $late > $any_max)} {
    set any_max $late
    set any_max_pin [get_full_name $pin]
  }
}

# Write the window
set out [open $::env(DROOP_OUT) w]
puts $out "clock_min_ns $clock_min $clock_min_pin"
puts $out "clock_max_ns $clock_max $clock_max_pin"
puts $out "data_max_ns $data_max $data_max_pin"
puts $out "clock_pins $clock_count"
puts $out "data_pins $data_count"
puts $out "any_data_max_ns $any_max $any_max_pin"
close $out
puts [format "droop_timing: clock at the registers %.3f to %.3f ns, latest data from a register %.3f ns at %s (%d endpoints); from any start %.3f ns at %s" \
  $clock_min $clock_max $data_max $data_max_pin $data_count $any_max $any_max_pin]
