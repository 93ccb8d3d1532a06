# Plain constraints in the hand-off's form

current_design frg_engine

# Clocks
create_clock -name clk -period 8.333000 [get_ports {clk}]
set_clock_uncertainty -setup 0.250000 clk
set_propagated_clock [get_clocks {clk}]

# Port budgets
set_input_delay 5.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_queue.g_slot[10].slot[128]$_DFF_P_/CLK}] [get_ports {desc_valid desc_data[0]}]
set_output_delay 6.100000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_queue.g_slot[10].slot[128]$_DFF_P_/CLK}] [get_ports {desc_ready}]

# Exceptions
# rst_n is released through the engine's reset synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 3.880000
set_false_path -hold -from [get_ports {rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {desc_valid}]
set_max_fanout 8.000000 [current_design]
