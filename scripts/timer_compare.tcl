# Timer comparison on a routed level

set level $::env(COMPARE_LEVEL)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set results $::env(COMPARE_RESULTS)
set design frg_$level

# Fail with a reason
proc fail {reason} {
  puts "timer: FAIL $reason"
  exit 1
}

# Find a pin or an instance by its literal name
proc find_object {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $pattern]
  if {![llength $found]} {
    set found [get_cells -quiet $pattern]
  }
  if {[llength $found] != 1} {
    fail "$name names [llength $found] objects in $design"
  }
  return $found
}

# Return what a report prints
# The sign-off timer writes its reports past Tcl's channels, so they are
# caught by its own redirection where it has one.
proc capture {command} {
  if {[info commands ::sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      error $message
    }
    return $text
  }
  uplevel 1 [list with_output_to_variable ::captured $command]
  return $::captured
}

if {$side eq "project"} {
  # Read the routed level from the flow's database, as the hand-off check does
  source flow/$level/settings.tcl
  set stage [dict get {engine 7_fill top 8_fill} $level]
  set spef $out/${stage}_$corner.spef
  set sdc constraints/${design}_$mode.sdc
  foreach file [list $out/$stage.odb $spef $sdc] {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }
  load_stage $stage $corner
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $sdc
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  read_spef $spef
} elseif {$side eq "signoff"} {
  # Read what sign-off's timer read for this mode and corner, named in its own script
  set folder $::env(COMPARE_SIGNOFF)
  set script $folder/sta.tcl
  if {![file exists $script]} {
    fail "no sign-off timing script $script"
  }
  namespace eval ::signoff_inputs {}
  set stream [open $script]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|sdc|root|helper) } $line]} {
      namespace eval ::signoff_inputs [string map {::so:: ""} $line]
    }
  }
  close $stream
  foreach name {libs odb spef sdc root helper} {
    if {![info exists ::signoff_inputs::$name]} {
      fail "$script does not name its $name"
    }
  }
  foreach file [concat $::signoff_inputs::libs [list $::signoff_inputs::odb $::signoff_inputs::spef]] {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }

  # Read in sign-off's order: parasitics, constraints, parasitics again
  foreach lib $::signoff_inputs::libs {
    read_liberty $lib
  }
  read_db $::signoff_inputs::odb
  read_spef $::signoff_inputs::spef
  source $::signoff_inputs::helper
  set ::clock_tree_built 1
  set here [pwd]
  cd $::signoff_inputs::root
  foreach file $::signoff_inputs::sdc {
    source $file
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $::signoff_inputs::spef
} else {
  fail "unknown side $side, project or signoff"
}

set stream [open $results w]
puts $stream "side $side $design $mode $corner"
puts $stream [format "worst setup %.6f hold %.6f" [worst_slack -max] [worst_slack -min]]

# Measure the clock arrival at each named register clock pin
# The arrival is midway between the early and the late rising edge, the
# measure by which at_mean_arrival ranks registers.
if {[info exists ::env(COMPARE_PINS)] && $::env(COMPARE_PINS) ne ""} {
  set pins [open $::env(COMPARE_PINS)]
  foreach line [split [read $pins] \n] {
    if {[llength $line] != 2} continue
    lassign $line clock name
    set pin [find_object $name]
    set text [capture {report_arrival -digits 6 $pin}]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "no rising arrival of $clock at $name"
    }
    puts $stream [format "arrival %s %s early %.6f late %.6f middle %.6f" $clock $name $early $late \
      [expr {($early + $late) / 2.0}]]
  }
  close $pins
}

# Report one named path in full
if {[info exists ::env(COMPARE_TO)] && $::env(COMPARE_TO) ne ""} {
  set options [list -to [find_object $::env(COMPARE_TO)]]
  if {[info exists ::env(COMPARE_FROM)] && $::env(COMPARE_FROM) ne ""} {
    lappend options -from [find_object $::env(COMPARE_FROM)]
  }
  if {[info exists ::env(COMPARE_THROUGH)] && $::env(COMPARE_THROUGH) ne ""} {
    lappend options -through [find_object $::env(COMPARE_THROUGH)]
  }
  set text [capture {
    report_checks -path_delay max {*}$options -format full_clock_expanded \
      -fields {slew cap input_pins nets fanout} -digits 4
  }]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "no path $options"
  }
  set report [open $::env(COMPARE_REPORT) w]
  puts $report $text
  close $report
  puts $stream "report $::env(COMPARE_REPORT)"
}
close $stream
puts "timer: $design $mode $corner timed on the $side side into $results"
