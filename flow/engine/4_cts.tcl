# Engine clock tree

source flow/engine/settings.tcl
load_stage 3_place {slow fast}
read_flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree
# Buffers of their own drive them from the port below, so that the SRAMs'
# clock leads their capture registers' and the read data have that much
# more of the cycle.
set clock_net [[$block findBTerm clk] getNet]
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  lappend rams [list $inst $pins]
}

# Build the tree
# The kit's fanout limit of 8 binds the tree too, and a skew bound keeps
# the port registers near the mean arrival that the port budgets count from.
clock_tree_synthesis -sink_clustering_size 8 -max_skew $tree_skew \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
set_propagated_clock [all_clocks]

# Clock the SRAMs from the port through their own buffers
# Each SRAM gets a short chain at the foot of the pin channel, nearest the
# port. Its length sets the lead over the registers' mean arrival, planned
# at up to 0.7 ns.
set ram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set port_x [[[$block findBTerm clk] getBBox] xMin]
set foot_y [expr {[[$block getCoreArea] yMax] - round($sram_clock_foot * $dbu)}]
set index 0
foreach ram $rams {
  lassign $ram inst pins
  set from $clock_net
  for {set stage 0} {$stage < $sram_clock_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $ram_buffer "sram_clock_buffer_${index}_$stage"]
    set net [odb::dbNet_create $block "sram_clock_${index}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$port_x + (4 * $stage + $index - 4) * round(10 * $dbu)}] $foot_y
    $buffer setPlacementStatus PLACED
    set from $net
  }
  foreach pin $pins {
    $pin connect $from
  }
  incr index
}
detailed_placement

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Repair against both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report
report_clock_skew > $out/reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 3 > $out/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/reports/4_cts_hold.rpt
puts [format "cts: wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area

# Save
write_db $out/4_cts.odb
