# Constraints with Tcl that the hand-off must not hold

current_design frg_engine
set period 8.333
create_clock -name clk -period $period [get_ports {clk}]
if {[info exists ::late]} { set_input_delay 5.3 -clock [get_clocks {clk}] [get_ports {desc_valid}] }
set_output_delay [expr {6.1 - 0.3}] -clock [get_clocks {clk}] [get_ports {desc_ready}]
source /opt/signoff/sdc.tcl
set_load 0.005 \
  [get_ports {desc_ready}]
