# Top constraints with aclk arriving 1.5 ns late

source constraints/frg_top_func.sdc

# Delay aclk as an unbalanced tree would
set_clock_latency -source 1.5 [get_clocks aclk]
