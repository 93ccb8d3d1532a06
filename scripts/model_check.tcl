# Port timing of a routed level or of its model

# One side (flat or model), one mode and one corner a session. The worst
# setup and hold path of every port goes into one list for the
# comparison.
set level $::env(CHECK_LEVEL)
set side $::env(CHECK_SIDE)
set reports $::env(CHECK_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Port groups of each level
set groups [dict get {
  top {
    descriptors {desc*}
    verdicts {vrd*}
    axi {s_axi_*}
    scan {scan_* test_mode}
    tap {tck tms tdi tdo trst_n}
    power {pwr_sw_en irq}
    resets {rst_n aresetn pwr_good}
  }
  engine {
    descriptors {desc_*}
    verdicts {vrd_*}
    budget {bgt_*}
    configuration {cfg_* time_now*}
    status {eng_idle eng_ready mbist_*}
    scan {scan_* test_mode}
    reset {rst_n}
  }
} $level]

# Fail with a reason
proc fail {reason} {
  puts "check: FAIL $reason"
  exit 1
}

# Load the routed level or the model in its wrapper
if {$side eq "flat"} {
  source flow/$level/settings.tcl
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  set stage [dict get {top 8_fill engine 7_fill} $level]
  puts "check: $design $mode at $corner, routed level $out/$stage.odb"
  load_stage $stage $corner
} elseif {$side eq "model"} {
  source flow/common/libraries.tcl
  set design frg_$level
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  set model $::env(CHECK_MODEL)
  foreach file [list $model $::env(CHECK_LEF) $::env(CHECK_WRAPPER)] {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }
  puts "check: $design $mode at $corner, model $model"
  read_libraries $corner {} [list $::env(CHECK_LEF)] [dict create $corner [list $model]]
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${design}_wrapper
} else {
  fail "no side $side"
}

# Read the mode's constraints with budgets from the clock ports
# Left unset, clock_tree_built has the port budgets count from the clock
# port instead of a register near the mean arrival, which a model cannot
# name. The model already holds the clamps closed, so its wrapper takes the
# functional constraints in the isolated mode.
unset -nocomplain ::clock_tree_built
set sdc constraints/${design}_$mode.sdc
if {$side eq "model" && $mode eq "isolated"} {
  set sdc constraints/${design}_func.sdc
}
puts "check: constraints $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $out/${stage}_$corner.spef
}

# Ports under a bound that ignores clock latency
# A model's check arc counts from its clock pin, so the flat side records
# the capture clock's early latency at the endpoint for these paths.
set free_ports {}
if {$side eq "flat"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach {match port} [regexp -all -inline {set_max_delay[^\n]*-ignore_clock_latency[^\n]*-from \[get_ports ([\w\[\]]+)\]} $text] {
    lappend free_ports $port
  }
  if {$mode eq "isolated"} {
    set channel [open constraints/${design}_func.sdc]
    set text [read $channel]
    close $channel
    foreach {match port} [regexp -all -inline {set_max_delay[^\n]*-ignore_clock_latency[^\n]*-from \[get_ports ([\w\[\]]+)\]} $text] {
      lappend free_ports $port
    }
  }
  puts "check: bounds without clock latency from [join $free_ports {, }]"
}

# Keep the worst path that ends where a model can end it
# A path that ends at a gate input that case analysis has cut off (an
# internal path endpoint) has no arc in a model and is counted instead.
# Where such ends come first, a longer search makes sure that no path of
# another path group hides behind them.
proc port_path {selection port delay} {
  foreach count {4 64 1024} {
    set paths [find_timing_paths -$selection $port -path_delay $delay -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    set found ""
    set cut 0
    foreach path $paths {
      if {[get_property [get_property $path endpoint] is_port] || [get_property $path endpoint_clock_pin] ne ""} {
        set found $path
        break
      }
      incr cut
    }
    if {[llength $paths] < $count || ($found ne "" && $cut == 0)} {
      return [list $found $cut]
    }
  }
  if {$found eq ""} {
    fail "[get_full_name $port]: more than 1024 paths end where a model has no arc"
  }
  return [list $found $cut]
}

# Take the path with the least slack plus capture latency
# A model's arc from a port under a bound that ignores clock latency holds
# the worst arrival less the capture clock's latency over every endpoint, so
# the flat side is compared at that endpoint and not at the least slack.
# Where reset trees even out the arrivals, the two endpoints differ.
proc latency_path {port path} {
  set best $path
  set best_value ""
  foreach candidate [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $candidate endpoint]
    set target [$candidate target_clk_path]
    if {[get_property $end is_port]} {
      set value [get_property $candidate slack]
    } elseif {$target ne "NULL" && [get_property $candidate endpoint_clock_pin] ne ""} {
      set value [expr {[get_property $candidate slack] + ([$target arrival] - [[$target start_path] arrival]) * 1e9}]
    } else {
      continue
    }
    if {$best_value eq "" || $value < $best_value} {
      set best $candidate
      set best_value $value
    }
  }
  return $best
}

# Read the clocks and the launch clock's port arrival from a path report
# The path objects give no arrival at the clock port of a launching
# register, so the full report of the path is read for it.
proc path_clocks {path start_is_port} {
  sta::redirect_string_begin
  sta::report_path_end $path
  set text [sta::redirect_string_end]
  set clocks {}
  foreach {match clock edge} [regexp -all -inline {clock (\S+) \((rise|fall) edge\)} $text] {

    # Name an inverted clock (tck') by its own clock's other edge
    if {[string index $clock end] eq "'"} {
      set clock [string range $clock 0 end-1]
      set edge [dict get {rise fall fall rise} $edge]
    }
    lappend clocks $clock:$edge
  }
  set launch [expr {[llength $clocks] >= 1 ? [lindex $clocks 0] : "-"}]
  set capture [expr {[llength $clocks] >= 2 ? [lindex $clocks 1] : "-"}]
  set arrival -
  if {!$start_is_port} {
    if {![regexp {\n\s*-?[0-9.]+\s+(-?[0-9.]+) [\^v] (\S+) \(in\)} $text match arrival clock_port]
        || $clock_port ni $::clock_ports} {
      fail "no clock port in the path from [get_full_name [get_property $path startpoint]]"
    }
  }
  return [list $launch $capture $arrival]
}

# Report the worst paths of the session
# These reports also set the format and digits of the path reports that
# path_clocks reads.
report_checks -path_delay max -format full_clock_expanded -digits 6 > $reports/worst_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 6 > $reports/worst_hold.txt

# Sort the ports into their groups
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set group_of {}
set listing [open $reports/ports.txt w]
foreach {group patterns} $groups {

  # A bus comes back as one list of its bits
  set ports [concat {*}[get_ports -quiet $patterns]]
  if {[llength $ports] == 0} {
    fail "group $group matches no port"
  }
  set names [lsort [lmap port $ports {get_full_name $port}]]
  puts $listing "$group $names"
  foreach name $names {
    if {[dict exists $group_of $name]} {
      fail "port $name is in groups [dict get $group_of $name] and $group"
    }
    dict set group_of $name $group
  }
}
close $listing
foreach port [concat {*}[all_inputs] {*}[all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $group_of $name]} {
    continue
  }
  if {$name ni $clock_ports} {
    fail "port $name is in no group"
  }
  dict set group_of $name clock
}

# Write each port's worst setup and hold path
# Every time is in ns. The clock arrivals are those at the clock port and
# at the capturing register's clock pin, and the latency is the capture
# clock's early latency of a bound that ignores it.
set table [open $reports/paths.txt w]
puts $table "# port group direction check kind cut slack start_arrival end_arrival launch_clock launch_arrival capture_clock capture_port capture_pin latency startpoint endpoint"
set timed 0
set started [clock milliseconds]
foreach name [lsort -dictionary [dict keys $group_of]] {
  set group [dict get $group_of $name]
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    foreach check {setup hold} {
      puts $table "$name $group $direction $check clock 0"
    }
    continue
  }
  set selection [expr {$direction eq "output" ? "to" : "from"}]
  foreach {check delay} {setup max hold min} {
    lassign [port_path $selection $port $delay] path cut
    if {$path ne "" && $delay eq "max" && $name in $free_ports && [$path is_path_delay]} {
      set path [latency_path $port $path]
    }
    if {$path eq ""} {
      puts $table "$name $group $direction $check none $cut"
      continue
    }
    incr timed
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_is_port [get_property $start is_port]
    lassign [path_clocks $path $start_is_port] launch_clock capture_clock launch_arrival
    set start_arrival [get_property [lindex [get_property $path points] 0] arrival]

    # Capture clock of a register at the end, unless the bound ignores it
    set capture_port -
    set capture_pin -
    set latency -
    set target [$path target_clk_path]
    if {$target ne "NULL" && ![$path is_path_delay]} {
      set capture_port [format %.6f [expr {[[$target start_path] arrival] * 1e9}]]
      set capture_pin [format %.6f [expr {[$target arrival] * 1e9}]]
    }
    if {$target ne "NULL" && [$path is_path_delay] && $name in $free_ports && ![get_property $end is_port]} {
      set latency [format %.6f [expr {([$target arrival] - [[$target start_path] arrival]) * 1e9}]]
    }
    puts $table [format "%s %s %s %s path %d %.6f %.6f %.6f %s %s %s %s %s %s %s %s" $name $group $direction \
      $check $cut [get_property $path slack] $start_arrival [get_property $path arrival] $launch_clock \
      $launch_arrival $capture_clock $capture_port $capture_pin $latency [get_full_name $start] [get_full_name $end]]
  }
}
puts $table "# end of [dict size $group_of] ports"
close $table
puts "check: [dict size $group_of] ports in [dict size $groups] groups, $timed worst paths in\
  [expr {[clock milliseconds] - $started}] ms, in $reports/paths.txt"
