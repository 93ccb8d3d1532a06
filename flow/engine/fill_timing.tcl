# Engine timing with fill, one mode and corner

# The parasitics take the fill as grounded metal, so the slack is a bound.
source flow/engine/settings.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
load_stage 7_fill $corner
set ::clock_tree_built 1
read_sdc constraints/frg_engine_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out/7_fill_$corner.spef

# Report
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/reports/7_fill_setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/reports/7_fill_hold_${mode}_$corner.rpt
puts [format "timing: with fill, %s mode, %s corner, wns %.3f ns, tns %.3f ns, worst hold %.3f ns" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
