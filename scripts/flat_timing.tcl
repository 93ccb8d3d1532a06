# Flat timing of the routed top

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set bank RM_IHPSG13_2P_512x32_c2_bm_bist
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)
suppress_message ORD 2011

# Fail with a reason
proc fail {reason} {
  puts "flat: FAIL $reason"
  exit 1
}

# Check that every input is there
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_SDC)]
foreach corner {slow fast} {
  lappend inputs $::env(FLAT_TOP_SPEF_[string toupper $corner]) $::env(FLAT_ENGINE_SPEF_[string toupper $corner])
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Read the kit at both corners
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_lef $sram_views/lef/$bank.lef
define_corners slow fast
foreach {corner cells srams} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/${sram}_$srams.lib
  read_liberty -corner $corner $sram_views/lib/${bank}_$srams.lib
}

# Link the top with the engines as their own netlists
puts "flat: top $::env(FLAT_TOP_NETLIST), engine $::env(FLAT_ENGINE_NETLIST)"
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier frg_top
foreach engine $engines {
  if {[get_cells -quiet $engine] eq ""} {
    fail "no instance $engine"
  }
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
puts "flat: constraints $::env(FLAT_SDC)"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics of the top and of every engine
foreach corner {slow fast} {
  set name [string toupper $corner]
  puts "flat: $corner parasitics $::env(FLAT_TOP_SPEF_$name) and $::env(FLAT_ENGINE_SPEF_$name)"
  read_spef -corner $corner $::env(FLAT_TOP_SPEF_$name)
  foreach engine $engines {
    read_spef -corner $corner -path $engine $::env(FLAT_ENGINE_SPEF_$name)
  }
}

# Count the loaded nets left without parasitics
# Open outputs (unused Q_N, SRAM read ports, ports that the design ignores)
# have no wire, so the extractor writes nothing for them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "the annotation report could not be read"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [sta::find_port [sta::top_instance] $name]
    if {$port eq "NULL"} {
      fail "the annotation report names $name, which is not in the design"
    }
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  lappend unannotated $name
}
puts "flat: [expr {$listed - [llength $unannotated]}] of $listed unannotated drivers drive nothing"
if {[llength $unannotated] > 0} {
  puts [join [lrange $unannotated 0 9] \n]
  fail "[llength $unannotated] loaded drivers have no parasitics"
}

# Look for unconstrained endpoints and other gaps in the constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set gaps [string trim [sta::redirect_string_end]]
set file [open $reports/check_setup.txt w]
puts $file $gaps
close $file
set unconstrained {}
set gap_lines 0
set listing 0
foreach line [split $gaps \n] {
  if {[regexp {^Warning: There (are|is) (\d+) unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {!$listing || ![string is space [string index $line 0]]} {
    set listing 0
    puts "flat: check_setup: $line"
    incr gap_lines
    continue
  }

  # An input that drives nothing ends no path
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]] == 0} {
    puts "flat: $name drives nothing"
    continue
  }

  # A bound on setup alone is a constraint, because its hold check is cut
  # by an exception on purpose
  set paths [find_timing_paths -to $name -path_delay max -corner slow]
  if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 1e10} {
    puts [format "flat: %s has a setup bound only (slack %.3f ns)" $name [get_property [lindex $paths 0] slack]]
    continue
  }
  lappend unconstrained $name
}
if {[llength $unconstrained] == 0 && $gap_lines == 0} {
  puts "flat: nothing is unconstrained"
} else {
  puts "flat: unconstrained [join [lrange $unconstrained 0 9] {, }]"
}

# Pins on the engine boundary
set boundary [get_pins -quiet [lmap engine $engines {string cat $engine /*}]]
puts "flat: [llength $boundary] engine boundary pins"
if {[llength $boundary] == 0} {
  fail "no engine boundary pins"
}

# Report the worst paths overall and across the boundary
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_fast.rpt
report_checks -path_delay max -corner slow -through $boundary -group_path_count 10 -digits 3 \
  -fields {capacitance slew fanout} > $reports/boundary_setup_slow.rpt
report_checks -path_delay min -corner fast -through $boundary -group_path_count 10 -digits 3 \
  -fields {capacitance slew fanout} > $reports/boundary_hold_fast.rpt

# Worst slack of a search, or fail when it finds no path
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no path for $args"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set setup [worst_path_slack -path_delay max -corner slow]
set hold [worst_path_slack -path_delay min -corner fast]
set boundary_setup [worst_path_slack -path_delay max -corner slow -through $boundary]
set boundary_hold [worst_path_slack -path_delay min -corner fast -through $boundary]
puts [format "flat: worst setup slack %.3f ns (slow), across the engine boundary %.3f ns" $setup $boundary_setup]
puts [format "flat: worst hold slack %.3f ns (fast), across the engine boundary %.3f ns" $hold $boundary_hold]
puts "flat: unconstrained endpoints [llength $unconstrained], other gaps $gap_lines"
puts "flat: paths in $reports"

# Show the worst crossing paths in brief
report_checks -path_delay max -corner slow -through $boundary -group_path_count 5 -format end
report_checks -path_delay min -corner fast -through $boundary -group_path_count 5 -format end

# Judge
set failed 0
foreach {name value} [list setup $setup hold $hold "boundary setup" $boundary_setup "boundary hold" $boundary_hold] {
  if {$value < 0} {
    puts [format "flat: FAIL %s slack %.3f ns is negative" $name $value]
    incr failed
  }
}
if {[llength $unconstrained] > 0 || $gap_lines > 0} {
  puts "flat: FAIL [llength $unconstrained] unconstrained endpoints and $gap_lines other gaps in the constraints"
  incr failed
}
if {$failed} {
  exit 1
}
puts "flat: PASS"
