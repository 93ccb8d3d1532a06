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

# Repair against both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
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
