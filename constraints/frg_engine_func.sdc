# frg_engine functional mode

# Budgets count from the mean clock arrival through the sign-off command's
# helper (/opt/signoff/sdc.tcl), which this file needs. Before the clock tree
# it returns "-clock CLOCK", so a budget counts from the clock port. Once the
# tree is built it adds "-reference_pin PIN", the clock pin of the register
# nearest the mean arrival at the corner being timed. The hand-off
# constraints (make views) carry that pin of the final layout, for each
# corner, as a literal and need no helper.

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at the top
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.005 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets against the mean clock arrival
#
# The top's wire to the far engines (up to 3.7 mm) takes up to 2.0 ns of
# each path that crosses the west edge, and a clamp 0.3 ns more on outputs.
#   descriptor in:   3.3 + 2.0 = 5.3 ns outside, 8.333 - 5.3 - 0.25 = 2.78 ns inside
#   ready, verdict:  3.8 + 0.3 + 2.0 = 6.1 ns outside, 1.98 ns inside
# Ports that meet the top's own registers in the band split the cycle
# evenly: 4.2 ns outside, 3.88 ns inside. Minimum delays are 0 throughout.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor link
set_input_delay {*}$outside -max 5.3 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 6.1 [get_ports desc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports desc_ready]

# Verdict link
set_output_delay {*}$outside -max 6.1 [get_ports {vrd_valid vrd_code[*] vrd_handle[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {vrd_valid vrd_code[*] vrd_handle[*]}]

# Budget link
set_output_delay {*}$outside -max 4.2 [get_ports {bgt_req_valid bgt_req_key[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bgt_req_valid bgt_req_key[*]}]
set_input_delay {*}$outside -max 4.2 [get_ports {bgt_credit bgt_rsp_valid bgt_rsp_over}]
set_input_delay {*}$outside -min 0.0 [get_ports {bgt_credit bgt_rsp_valid bgt_rsp_over}]

# Configuration and time
set_input_delay {*}$outside -max 4.2 [get_ports {cfg_hash_key[*] cfg_min_first[*] cfg_ctx_timeout[*] time_now[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_hash_key[*] cfg_min_first[*] cfg_ctx_timeout[*] time_now[*]}]

# Status and memory BIST
set_input_delay {*}$outside -max 4.2 [get_ports mbist_start]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
set_output_delay {*}$outside -max 4.2 [get_ports {eng_idle eng_ready mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {eng_idle eng_ready mbist_done mbist_fail}]

# Test ports
set_input_delay {*}$outside -max 4.2 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted at any time and released through the engine's reset
# synchronizer, so its paths get a bound instead of an input delay, and no
# hold check. The bound is the engine's share of a cycle, as on the band links.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 3.88
set_false_path -hold -from [get_ports rst_n]
