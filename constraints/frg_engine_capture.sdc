# frg_engine scan capture

# Budgets count from the mean clock arrival through the sign-off command's
# helper (/opt/signoff/sdc.tcl), which this file needs. Before the clock tree
# it returns "-clock CLOCK", so a budget counts from the clock port. Once the
# tree is built it adds "-reference_pin PIN", the clock pin of the register
# nearest the mean arrival at the corner being timed. The hand-off
# constraints (make views) carry that pin of the final layout, for each
# corner, as a literal and need no helper.

# Capture clock, pulsed at the shift period
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Capture with every reset from rst_n
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the top
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.005 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets against the mean clock arrival
#
# Every port keeps its budget of shift: the functional ports their
# functional budgets, and the chains half the cycle outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Descriptor and verdict links
set_input_delay {*}$outside -max 5.3 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 6.1 [get_ports {desc_ready vrd_valid vrd_code[*] vrd_handle[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {desc_ready vrd_valid vrd_code[*] vrd_handle[*]}]

# Band links and configuration
set_input_delay {*}$outside -max 4.2 [get_ports {bgt_credit bgt_rsp_valid bgt_rsp_over cfg_hash_key[*] cfg_min_first[*] cfg_ctx_timeout[*] time_now[*] mbist_start scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {bgt_credit bgt_rsp_valid bgt_rsp_over cfg_hash_key[*] cfg_min_first[*] cfg_ctx_timeout[*] time_now[*] mbist_start scan_en test_mode}]
set_output_delay {*}$outside -max 4.2 [get_ports {bgt_req_valid bgt_req_key[*] eng_idle eng_ready mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {bgt_req_valid bgt_req_key[*] eng_idle eng_ready mbist_done mbist_fail}]

# Reset
# In test mode rst_n reaches every reset pin past the reset synchronizer.
# The tester holds it still through a capture, so it keeps the bound of an
# asynchronous input, the engine's share of a cycle with no hold check, as
# in shift.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 3.88
set_false_path -hold -from [get_ports rst_n]
