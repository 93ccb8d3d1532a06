# Engine timing views with fill, one corner a session

# The layout that the top was built with keeps its own views. These are
# the filled engine's, for the top's timing with fill and the hand-off.
source flow/engine/settings.tcl
set corner $::env(VIEW_CORNER)
load_stage 7_fill $corner
set ::clock_tree_built 1
read_sdc $out/views/frg_engine_views.sdc
set_propagated_clock [all_clocks]
read_spef $out/7_fill_$corner.spef
file mkdir $out/fill_views
write_timing_model -library_name ${design}_$corner $out/fill_views/${design}_$corner.lib
