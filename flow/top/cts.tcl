# Top clock tree

source flow/top/settings.tcl
load_stage 4_place {slow fast}
source $out/plan.tcl
read_top_sdc
set block [ord::get_db_block]

# Put the core clock's root in the band centre
# The clock enters on the north edge above the channel. A root buffer at the
# centre of the band is reached through the channel, so that the four
# engines and the banks hang at equal distances from it.
set clock_net [[$block findBTerm clk] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] clock_root]
set root_net [odb::dbNet_create $block clock_root_out]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
$root setLocation [ord::microns_to_dbu [expr {round($centre_x / $site_width) * $site_width}]] \
  [ord::microns_to_dbu [expr {round($centre_y / $row_height) * $row_height}]]
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus LOCKED
set_dont_touch clock_root
puts "cts: clock root at [format %.2f $centre_x] [format %.2f $centre_y]"

# Build the trees
# The kit's fanout limit of 8 binds the trees too. The engines' views carry
# their own clock latency, which the builder balances against, so each
# engine's clock pin is reached that much ahead of the top's registers.
clock_tree_synthesis -sink_clustering_size 8 -max_skew $tree_skew \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]

# Delay aclk to the arrival of clk
# The two clocks come from one source and the bridge between them is timed
# edge to edge, but the builder balances each clock alone. The aclk tree,
# which is small and near its port, reached its registers over 1 ns before
# the clk tree, and that skew went into hold delay cells on every bridge
# path. Buffers go ahead of the aclk tree, one at a time, until the mean
# arrival of aclk at its registers is within half a stage of clk's.
estimate_parasitics -placement
set aclk_term [$block findBTerm aclk]
set aclk_root ""
foreach iterm [[$aclk_term getNet] getITerms] {
  set aclk_root [$iterm getInst]
}
lassign [$aclk_root getLocation] root_x root_y
set delay_stages 0
set clk_arrival [mean_clock_arrival clk slow]
set aclk_arrival [mean_clock_arrival aclk slow]
set stage_delay 0.0
while {$clk_arrival - $aclk_arrival > $stage_delay / 2 && $delay_stages < 40} {
  insert_buffer -net [[$aclk_term getNet] getName] -buffer_cell $aclk_delay_buffer \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name aclk_delay -net_name aclk_delay_net
  incr delay_stages
  estimate_parasitics -placement
  set before $aclk_arrival
  set aclk_arrival [mean_clock_arrival aclk slow]
  set stage_delay [expr {$aclk_arrival - $before}]
}
puts [format "cts: %d stages ahead of the aclk tree, mean arrival clk %.3f ns, aclk %.3f ns" \
  $delay_stages $clk_arrival $aclk_arrival]
foreach inst [$block getInsts] {
  if {[string match aclk_delay* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
detailed_placement
read_top_sdc
set_propagated_clock [all_clocks]

# Repair against both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
pad_bank_hold $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the tree and the worst paths
report_clock_skew > $out/reports/5_cts_skew.rpt
report_clock_latency >> $out/reports/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 3 > $out/reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/reports/5_cts_hold.rpt
report_checks -path_delay max -slack_max 0.0 -group_path_count 50 -format end > $out/reports/5_cts_failing.rpt
puts [format "cts: wns %.3f ns, tns %.3f ns, worst hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_design_area

# Save
write_db $out/5_cts.odb
write_def $out/5_cts.def
puts "cts: wrote $out/5_cts.odb"
