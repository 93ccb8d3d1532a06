# frg_top scan capture mode

# Budgets count from the mean clock arrival through the sign-off command's
# helper (/opt/signoff/sdc.tcl), which this file needs. Before the clock tree
# it returns "-clock CLOCK", so a budget counts from the clock port. Once the
# tree is built it adds "-reference_pin PIN", the clock pin of the register
# nearest the mean arrival at the corner being timed. The hand-off
# constraints (make views) carry that pin of the final layout, for each
# corner, as a literal and need no helper.

# Clocks
# The tester pulses clk and aclk together at the shift period, so they keep
# their common edge.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

# Test clock
# trst_n is held low for the whole test and, in test mode, holds every tck
# register in reset straight from its pin, so no tck edge changes anything.
# tck stays a 40 ns clock as in shift. Timed as running, it also covers a
# tester that holds it still, and case analysis on it would leave the TAP's
# registers unclocked.
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan capture
# The tester holds test_mode high and scan_en low for the capture cycle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk aclk tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_max_fanout 8 [current_design]

# Port delays against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival aclk]
set test [at_mean_arrival tck]

# Scan chains
# The budgets of shift stay, since the tester drives and samples the same
# pins. Chain 19 holds the aclk registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[19]}]

# Functional ports
# Held to the functional budgets, as in shift.
set descriptor_in [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$core -max 3.3 $descriptor_in
set_input_delay {*}$core -min 0.0 $descriptor_in
set_output_delay {*}$core -max 3.8 [get_ports {desc*_ready vrd*_valid vrd*_code[*] vrd*_handle[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {desc*_ready vrd*_valid vrd*_code[*] vrd*_handle[*]}]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register -max 9.0 $axi_in
set_input_delay {*}$register -min 0.0 $axi_in
set_output_delay {*}$register -max 9.0 $axi_out
set_output_delay {*}$register -min 0.0 $axi_out
set_output_delay {*}$core -max 4.2 [get_ports {pwr_sw_en irq}]
set_output_delay {*}$core -min 0.0 [get_ports {pwr_sw_en irq}]

# Test access port
set_input_delay {*}$test -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# Asynchronous inputs
# In test mode every reset reaches its reset pins straight from the pin.
# The tester holds them still through a capture, so each keeps the bound of
# an asynchronous input, one shift period with no hold check, as in shift.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports pwr_good]
set_false_path -hold -from [get_ports pwr_good]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Test clock crossings
# tck stays asynchronous to the capture clocks. The crossings keep a bound
# of one shift period and no hold check, as in shift.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
