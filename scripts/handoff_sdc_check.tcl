# Timing of a routed level for the hand-off constraints' check

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set source $::env(CHECK_SOURCE)
set results $::env(CHECK_RESULTS)
set design frg_$level

# Fail with a reason
proc fail {reason} {
  puts "handoff: FAIL $reason"
  exit 1
}

# Port groups of each level
set groups(engine) {
  descriptors {desc_*}
  verdicts {vrd_*}
  budget_link {bgt_*}
  configuration {cfg_* time_now*}
  status_mbist {eng_idle eng_ready mbist_*}
  scan {scan_* test_mode}
  reset {rst_n}
}
set groups(top) {
  descriptors {desc*}
  verdicts {vrd*}
  axi4_lite {s_axi_*}
  scan {scan_* test_mode}
  tap {tck tms tdi tdo trst_n}
  power_irq {pwr_sw_en irq}
  resets {rst_n aresetn pwr_good}
}

if {$source eq "project"} {
  # Read the routed level from the flow's database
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
} else {
  # Read the routed level from the hand-off folder and the kit alone
  # The kit's files come from the same place as in the flow.
  set handoff $::env(CHECK_HANDOFF)/$design
  set sdc $::env(CHECK_SDC)
  set spef $handoff/${design}_$corner.spef
  source flow/common/libraries.tcl
  if {$level eq "engine"} {
    set macros RM_IHPSG13_1P_512x64_c2_bm_bist
    set lefs {}
    set libs {}
  } else {
    set macros {}
    set bank RM_IHPSG13_2P_512x32_c2_bm_bist
    set bank_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set engine_views $::env(CHECK_HANDOFF)/frg_engine
    set lefs [list $bank_views/lef/$bank.lef $engine_views/frg_engine.lef]
    set libs [list $bank_views/lib/${bank}_[dict get $corner_srams $corner].lib \
      $engine_views/frg_engine_func_$corner.lib]
  }
  foreach file [concat $lefs $libs [list $handoff/$design.v $spef $sdc]] {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }
  read_libraries $corner $macros $lefs [dict create $corner $libs]
  read_verilog $handoff/$design.v
  link_design $design
}

# Read the wires, the constraints and the wires again
# A load that the constraints set after the parasitics is timed wrongly
# until they are read again.
read_spef $spef
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_spef $spef

# Worst slack and total negative slack of a set of paths
proc measure {side args} {
  set worst ""
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set slack [$path slack]
    set end [get_full_name [$path pin]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  set total 0.0
  foreach slack [dict values $ends] {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    return [list 0 n/a n/a]
  }
  return [list [dict size $ends] [format %.6f [sta::time_sta_ui $worst]] [format %.6f [sta::time_sta_ui $total]]]
}

# Overall figures
set stream [open $results w]
puts $stream "source $source $sdc"
foreach side {max min} name {setup hold} {
  puts $stream [format "overall %s wns %.6f tns %.6f" $name [worst_slack -$side] [total_negative_slack -$side]]
}

# Figures of each port group, from its inputs and to its outputs
foreach {group patterns} $groups($level) {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  if {![llength $inputs] && ![llength $outputs]} {
    fail "group $group matches no port"
  }
  foreach side {max min} name {setup hold} {
    set found {}
    if {[llength $inputs]} {
      lappend found [measure $side -from $inputs]
    }
    if {[llength $outputs]} {
      lappend found [measure $side -to $outputs]
    }
    set count 0
    set worst n/a
    set total 0.0
    foreach item $found {
      lassign $item ends wns tns
      if {$wns eq "n/a"} continue
      incr count $ends
      if {$worst eq "n/a" || $wns < $worst} {
        set worst $wns
      }
      set total [expr {$total + $tns}]
    }
    if {$worst ne "n/a"} {
      set total [format %.6f $total]
    } else {
      set total n/a
    }
    puts $stream [format "group %s %s paths %d wns %s tns %s" $group $name $count $worst $total]
  }
}
close $stream
puts "handoff: $design $mode $corner timed with the $source constraints into $results"
