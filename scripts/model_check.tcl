# Port timing of a routed level or of its model

# One side (flat or model), one mode and one corner a session. Each group's
# worst setup and hold path goes into a report of its own for the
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
  set stage [dict get {top 7_final engine 6_final} $level]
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
proc worst_path {selection pins delay} {
  set paths [find_timing_paths -$selection $pins -path_delay $delay -group_path_count 50 \
    -endpoint_path_count 1 -sort_by_slack]
  set cut 0
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [get_property $path endpoint_clock_pin] ne ""} {
      return [list $path $cut]
    }
    incr cut
  }
  return [list "" $cut]
}

# Report each group's worst paths from its inputs and to its outputs
set data_inputs [concat {*}[all_inputs -no_clocks]]
set listing [open $reports/ports.txt w]
set summary [open $reports/worst.txt w]
foreach {group patterns} $groups {

  # A bus comes back as one list of its bits
  set ports [concat {*}[get_ports -quiet $patterns]]
  if {[llength $ports] == 0} {
    fail "group $group matches no port"
  }
  puts $listing "$group [lsort [lmap port $ports {get_full_name $port}]]"
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    } elseif {$port in $data_inputs} {
      lappend inputs $port
    }
  }

  # Write the slack, the clock latency a model counts in, and the path
  foreach {check delay} {setup max hold min} {
    foreach {selection pins} [list from $inputs to $outputs] {
      if {[llength $pins] == 0} {
        puts $summary "$group $check $selection none 0"
        continue
      }
      lassign [worst_path $selection $pins $delay] path cut
      if {$path eq ""} {
        puts $summary "$group $check $selection none $cut"
        continue
      }
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set latency -
      if {[get_full_name $start] in $free_ports && ![get_property $end is_port]} {
        set latency [format %.6f [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]]
      }
      set json $reports/${group}_${check}_$selection.json
      if {$selection eq "from"} {
        report_checks -from $start -to $end -path_delay $delay -format json > $json
      } else {
        report_checks -to $end -path_delay $delay -format json > $json
      }
      puts $summary [format "%s %s %s path %d %.6f %s %s %s" $group $check $selection $cut \
        [get_property $path slack] $latency [get_full_name $start] [get_full_name $end]]
    }
  }
}
close $listing
close $summary
puts "check: worst paths of [dict size $groups] groups in $reports"
