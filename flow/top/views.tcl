# Top views for the chip, one corner a session

source flow/top/settings.tcl
set corner $::env(VIEW_CORNER)
load_stage 7_final $corner
set ::clock_tree_built 1
read_sdc $out/views/frg_top_views.sdc
set_propagated_clock [all_clocks]
read_spef $out/7_final_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $out/views/${design}_$corner.lib

# Write the abstract once, open on the supply taps' layer
if {$corner eq "slow"} {
  source flow/common/abstract.tcl
  write_block_abstract $out/views/$design.lef TopMetal2
}
