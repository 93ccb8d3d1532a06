# frg_top functional mode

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

# Register clock
# aclk rises with every second edge of clk from the same source, so the two
# are left related and the bridge between them is timed as written. Its
# period is exactly twice the core's, so that every edge pair has a reach.
create_clock -name aclk -period 16.666 [get_ports aclk]
set_clock_uncertainty -setup 0.25 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# Test clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off
# The layout flow sets flow_scan_free to leave scan_en switching, so that
# hold repair also sees the shift paths.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Clamps closed in the isolated mode
# The isolated mode sets sdc_clamps_closed before it reads this file. The
# case analysis must come ahead of the port budgets, so that they count
# from a register that the clock still reaches with the clamps closed.
if {[info exists ::sdc_clamps_closed]} {
  # Every clamp gate's enable is held low, as the power sequencer holds it
  # while the engines are off, so nothing from an engine output is timed.
  set_case_analysis 0 [get_pins -of_objects [get_cells u_clamp*] -filter "lib_pin_name == B"]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk aclk tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_max_fanout 8 [current_design]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival aclk]
set test [at_mean_arrival tck]

# Descriptor link from the abutting parser
set descriptor_in [get_ports {desc*_valid desc*_data[*]}]
set_input_delay {*}$core -max 3.3 $descriptor_in
set_input_delay {*}$core -min 0.0 $descriptor_in
set_output_delay {*}$core -max 3.8 [get_ports desc*_ready]
set_output_delay {*}$core -min 0.0 [get_ports desc*_ready]

# Verdict link
set verdict_out [get_ports {vrd*_valid vrd*_code[*] vrd*_handle[*]}]
set_output_delay {*}$core -max 3.8 $verdict_out
set_output_delay {*}$core -min 0.0 $verdict_out

# AXI4-Lite slave
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register -max 9.0 $axi_in
set_input_delay {*}$register -min 0.0 $axi_in
set_output_delay {*}$register -max 9.0 $axi_out
set_output_delay {*}$register -min 0.0 $axi_out

# Power switch and interrupt
# Both go to board logic on the core clock, which gets half the cycle.
set_output_delay {*}$core -max 4.2 [get_ports {pwr_sw_en irq}]
set_output_delay {*}$core -min 0.0 [get_ports {pwr_sw_en irq}]

# Scan ports
# Shifting has its own mode, so here they get a quarter of the cycle. Chain
# 19 holds the aclk registers. test_mode gets a delay too, for the flow that
# leaves scan_en switching.
set core_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 2.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max 2.0 [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max 2.0 [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[19]}]

# Test access port
# tdo changes on the falling edge of tck and is sampled on the next rising one.
set_input_delay {*}$test -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 10.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# Asynchronous inputs
# pwr_good reaches only a two-stage synchronizer. Each reset clears the
# registers of its own clock at once through its reset synchronizer (in test
# mode, straight from the pin). rst_n reaches aclk only through clk registers
# and the live flag's synchronizer. aresetn also holds the AXI4-Lite outputs
# low, and reaches the slave's request register, which alone decides from
# it and the valid signals whether an access is taken; the slave's other
# registers take it through a two-stage synchronizer. Bound each by one
# period of the clock that samples it and drop the meaningless hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports pwr_good]
set_false_path -hold -from [get_ports pwr_good]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 16.667 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Test clock crossings
# MBIST start and status cross between tck and clk through synchronizers.
# Bound each crossing by one clk period and drop the hold check, which has
# no meaning there. The bound leaves the status bits up to a period apart,
# so the BIST controller sets done two cycles after the other bits of a
# result and clears it two cycles before them.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
