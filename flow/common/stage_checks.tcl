# Checks of a placed stage

# Expects check_stage (a name for messages) and check_sdc (the SDC files
# read). Each failure is printed, and the stage then stops with an error.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check_fail {text} {
  upvar #0 failures failures
  upvar #0 check_stage stage
  puts "$stage: FAIL $text"
  incr failures
}

# Find unconstrained endpoints
# An endpoint that a set_max_delay bounds, such as the first stage of an
# asynchronous input's synchronizer, counts as constrained.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
set setup_section ""
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {unconstrained endpoint} $line]} {
    set setup_section endpoints
    continue
  }
  if {[regexp {unclocked|no clock} $line]} {
    set setup_section other
    check_fail "timing: $line"
    continue
  }
  if {$setup_section ne "endpoints"} {
    continue
  }
  set endpoint [get_pins -quiet $line]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $line]
  }
  if {![llength $endpoint]} {
    check_fail "timing: unconstrained endpoint $line, which the check cannot find"
    continue
  }
  with_output_to_variable paths {report_checks -to $endpoint -format end}
  if {![regexp {max_delay} $paths]} {
    check_fail "timing: unconstrained endpoint $line"
  }
}

# Find constraints that match nothing
foreach sdc $check_sdc {
  set text [read [set channel [open $sdc]]]
  close $channel
  set query {\[(get_ports|get_pins|get_cells|get_nets|get_clocks)\s+(\{[^\}]*\}|[^\s\[\]\{\}]+)\]}
  foreach {whole command patterns} [regexp -all -inline $query $text] {
    set patterns [string trim $patterns "{} "]
    foreach pattern $patterns {
      if {[string match -* $pattern]} {
        continue
      }
      if {![llength [$command -quiet $pattern]]} {
        check_fail "constraint: $command $pattern in $sdc matches nothing"
      }
    }
  }
}

# Hold the macros to legal places
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_fail "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    check_fail "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Find supply pins without a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supplies
      if {$open_supplies <= 10} {
        check_fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      check_fail "supply: [$net getName] grid: $message"
    }
  }
}

if {$failures} {
  error "$check_stage: $failures checks failed"
}
puts "$check_stage: checks passed"
