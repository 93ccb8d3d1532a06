# frg_engine, the port engine, hardened once and placed four times
include = "signoff/frg_engine.limits.toml"
design = "designs/frg_engine.json"

[files]
synth = "build/engine/synth/synth.v"
def = "build/engine/7_fill.def"
gds = "build/engine/7_fill.gds"

# The layout is filled, so the kit's density rules apply
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/frg_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frg_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frg_engine_capture.sdc"]

[timing]
max_fanout = 8

# Port budgets, the engine's share of each cycle as the plan's timing budgets
# split it: the descriptor and verdict links cross the top's wires to the
# west edge, and every other port meets the top's own logic in the band
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.1]
driver = "sg13g2_buf_4"
load_ff = 5

[[timing.port]]
name = "vrd_*"
output_ns = [0.0, 6.1]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 5

[[timing.port]]
name = "bgt_*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 5

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "time_now*"
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 5

[[timing.port]]
name = "eng_*"
output_ns = [0.0, 4.2]
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The budget banks' SRAM, which the top's testbench around the engine needs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan flops are swapped in after the floorplan and stitched after global
# placement, so the RTL's tied-off scan ports are rewired in the layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# rst_n is released through the engine's own two-flop reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the engine reset, asserted at any time and released through u_reset_sync"

# In shift and capture, test_mode takes every reset straight from rst_n
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer so that scan controls every reset from the pin"

# Take power over the steady flood alone, without initialization, since
# the drop limit is set at the flood's power
[power]
mode = "func"
from_ns = "flood_start_ns"
to_ns = "flood_end_ns"

# The memory fault run binds its fault injectors to the SRAM models, which
# the main bench may not do, so it stands as an extra bench
[[extra_bench]]
top = "frg_tb"
files = ["rtl/top/frg_axi_slave.sv", "rtl/top/frg_bgt_bank.sv", "rtl/top/frg_bgt_queue.sv", "rtl/top/frg_bgt_sram.sv", "rtl/top/frg_bist_ctrl.sv", "rtl/top/frg_budget.sv", "rtl/top/frg_clamp.sv", "rtl/top/frg_config_reg.sv", "rtl/top/frg_drop_counters.sv", "rtl/top/frg_handle_store.sv", "rtl/top/frg_power_seq.sv", "rtl/top/frg_regfile.sv", "rtl/top/frg_tap.sv", "rtl/top/frg_timebase.sv", "rtl/top/frg_top.sv", "model/frg_model_pkg.sv", "tb/frg_tb.sv"]
defines = ["FRG_MEMORY_FAULTS"]
plusargs = ["+test=memory_faults"]
