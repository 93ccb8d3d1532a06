# Clock tree report of one level at one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set reports $::env(CLOCK_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)
suppress_message ORD 2011

proc fail {reason} {
  puts "clocks: FAIL $::level $::corner: $reason"
  exit 1
}

# Check that every input is there
set inputs [list $::env(CLOCK_DEF) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)]
if {$level eq "top"} {
  lappend inputs $::env(CLOCK_ENGINE_VIEWS)/frg_engine.lef $::env(CLOCK_ENGINE_VIEWS)/frg_engine_$corner.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Read the views of this corner and the routed layout
set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$cells.lib
if {$level eq "engine"} {
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib
} else {
  read_lef $sram_views/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_liberty $sram_views/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$srams.lib
  read_lef $::env(CLOCK_ENGINE_VIEWS)/frg_engine.lef
  read_liberty $::env(CLOCK_ENGINE_VIEWS)/frg_engine_$corner.lib
}
puts "clocks: $level layout $::env(CLOCK_DEF)"
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
puts "clocks: $corner parasitics $::env(CLOCK_SPEF)"
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  fail "no port clk"
}

# Count the cells between the clk port and a clock pin
# Returns -1 when the trace does not reach the port.
proc tree_depth {iterm} {
  set depth 0
  while {$depth < 64} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return -1
    }
    if {[llength [$net getBTerms]] > 0} {
      return $depth
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return -1
    }
    incr depth
  }
  return -1
}

# Sort the clock pins of clk into registers, SRAMs and engines
set groups {registers srams engines}
foreach group $groups {
  set pins($group) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "frg_engine"} {
    lappend pins(engines) [$inst findITerm clk]
  } elseif {[string match RM_IHPSG13_* $name]} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend pins(srams) $iterm
      }
    }
  } elseif {[regexp {^sg13g2_s?dfr} $name]} {
    lappend pins(registers) [$inst findITerm CLK]
  }
}

# Measure latency, skew and depth of each group
set failed 0
set file [open $reports/${level}_$corner.txt w]
puts $file [format "%-10s %6s %10s %10s %10s %10s %6s" group pins min_ns mean_ns max_ns skew_ns depth]
foreach group $groups {
  if {[llength $pins($group)] == 0} {
    if {$group eq "engines" && $level eq "engine"} continue
    fail "no $group clock pins"
  }
  set arrivals {}
  set depths {}
  set other_clock 0
  foreach iterm $pins($group) {
    set pin [sta::db_to_sta_pin $iterm]
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
      puts "clocks: FAIL $name has no clock"
      incr failed
      continue
    }
    set depth [tree_depth $iterm]
    if {$depth < 0} {
      puts "clocks: FAIL $name does not trace back to a port"
      incr failed
      continue
    }
    if {$depth == 0} {
      puts "clocks: FAIL $name is driven straight from the [lindex $clocks 0] port, with no tree"
      incr failed
    }
    if {"clk" ni $clocks} {
      incr other_clock
      continue
    }
    lappend depths $depth
    lappend arrivals [list [get_property $pin arrival_max_rise] $name]
  }
  if {[llength $arrivals] == 0} {
    fail "no $group pin on clk"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set low [lindex $arrivals 0 0]
  set high [lindex $arrivals end 0]
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set depths [lsort -integer $depths]
  set line [format "%-10s %6d %10.3f %10.3f %10.3f %10.3f %3d-%-3d" $group [llength $arrivals] $low $mean $high \
    [expr {$high - $low}] [lindex $depths 0] [lindex $depths end]]
  puts $file $line
  puts "clocks: $level $corner $line"
  puts "clocks: $level $corner $group earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]"
  if {$other_clock > 0} {
    puts "clocks: $level $corner $other_clock $group on aclk or tck, in the tree check only"
  }
  set latency($group) $mean
}

# Set aclk beside clk at the top
# The two come from one source and the bridge between them is timed edge to
# edge, so the mean arrivals at the bridge's registers must agree within the
# top tree's skew bound.
if {$level eq "top"} {
  set bridge_limit 0.3
  foreach clock {aclk clk} {
    set all_arrivals($clock) {}
    set bridge_arrivals($clock) {}
  }
  foreach iterm $pins(registers) {
    set pin [sta::db_to_sta_pin $iterm]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach clock {aclk clk} {
      if {$clock ni $clocks} continue
      set arrival [get_property $pin arrival_max_rise]
      lappend all_arrivals($clock) $arrival
      if {[string match [dict get {aclk u_axi_slave.bridge_* clk u_regfile.bridge_*} $clock] [get_full_name $pin]]} {
        lappend bridge_arrivals($clock) $arrival
      }
    }
  }
  foreach clock {aclk clk} {
    foreach kind {all bridge} {
      set values [set ${kind}_arrivals($clock)]
      if {[llength $values] == 0} {
        fail "no $kind register on $clock"
      }
      set values [lsort -real $values]
      set clock_mean($kind,$clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%-10s %6d %10.3f %10.3f %10.3f %10.3f" "$clock $kind" [llength $values] \
        [lindex $values 0] $clock_mean($kind,$clock) [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
      puts $file $line
      puts "clocks: $level $corner $line"
    }
  }
  set skew [expr {$clock_mean(bridge,clk) - $clock_mean(bridge,aclk)}]
  set line [format "clk reaches the bridge's registers %.3f ns after aclk" $skew]
  puts $file $line
  puts "clocks: $level $corner $line"
  if {abs($skew) > $bridge_limit} {
    puts "clocks: FAIL $level $corner: clk and aclk differ by [format %.3f $skew] ns at the bridge, over $bridge_limit"
    incr failed
  }
}

# SRAMs against their capture registers, and engines against the top
set line [format "srams lead the registers by %.3f ns" [expr {$latency(registers) - $latency(srams)}]]
puts $file $line
puts "clocks: $level $corner $line"
if {[info exists latency(engines)]} {
  set line [format "engine clock pins lead the registers by %.3f ns" [expr {$latency(registers) - $latency(engines)}]]
  puts $file $line
  puts "clocks: $level $corner $line"
}
close $file
report_clock_skew -clock clk -digits 3 > $reports/${level}_${corner}_skew.rpt

if {$failed} {
  puts "clocks: FAIL $level $corner: $failed faults"
  exit 1
}
puts "clocks: PASS $level $corner, table in $reports/${level}_$corner.txt"
