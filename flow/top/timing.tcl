# Top timing at one corner

# Each corner is timed in a session of its own, on the parasitics extracted
# for it and with scan held off, as sign-off times the functional mode.
source flow/top/settings.tcl
set corner $::env(TIMING_CORNER)
load_stage 7_final $corner
set ::clock_tree_built 1
read_sdc constraints/frg_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/7_final_$corner.spef

# Report
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/reports/7_timing_setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/reports/7_timing_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/7_timing_electrical_$corner.rpt
puts [format "timing: %s corner, wns %.3f ns, tns %.3f ns, worst hold %.3f ns" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
