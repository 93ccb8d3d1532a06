# frg_top, the always-on top level with four frg_engine partitions
include = "signoff/frg_top.limits.toml"
design = "designs/frg_top.json"

# clk and aclk come from one source, every second clk edge with an aclk edge
related_clocks = [["clk", "aclk"]]

# The decks on the 7.8 mm2 die run for over 20 minutes, so every time-out is doubled
patience = 2

[files]
synth = "build/top/synth/synth.v"
def = "build/top/8_fill.def"
gds = "build/top/8_fill.gds"

# The layout is filled, so the kit's density rules apply
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/frg_top_func.sdc"]

[[mode]]
name = "isolated"
sdc = ["constraints/frg_top_isolated.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frg_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frg_top_capture.sdc"]

[timing]
max_fanout = 8

# In shift and capture the functional ports keep their budgets, which the
# 40 ns cycle meets with room to spare
[[timing.port]]
name = "desc*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "vrd*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.8]
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Ports that the specification leaves to the implementation: board signals
# get half a core cycle, scan a quarter of it outside the scan modes, and
# scan in shift and capture and the TAP a quarter of their own cycle
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pwr_sw_en"
output_ns = [0.0, 4.2]
load_ff = 10

[[timing.port]]
name = "irq"
output_ns = [0.0, 4.2]
load_ff = 10

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "aclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# The engine, hardened once and filled, with the routed views that the top
# was built with
[[macro]]
name = "frg_engine"
lef = "build/engine/views/frg_engine.lef"
gds = "build/engine/7_fill.gds"
lib = { slow = "build/engine/views/frg_engine_slow.lib", typical = "build/engine/views/frg_engine_typ.lib", fast = "build/engine/views/frg_engine_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan flops are swapped in after the floorplan and chained after global
# placement, and the engines' chains are brought out to the top's ports
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "the board's power-good, sampled by u_power_good_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn", "trst_n"]
modes = ["func", "isolated"]
reason = "each clock's reset, asserted at any time and released through its own two-flop synchronizer. rst_n reaches aclk only as the live flag through u_core_live_sync, which no reset clears, so it changes there only at aclk edges. aresetn reaches the AXI4-Lite slave's registers through u_slave_reset_sync, and from its reset synchronizer only the output gates and the one register that decides whether an access is taken, bridge_request, so an access is taken only at a handshake that the pins showed and no two registers can take the fall at different edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every reset from rst_n"

# Memory BIST start and status between the TAP and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "tap_request_seen", "u_bist_ctrl.status_done", "u_bist_ctrl.status_fail", "u_bist_ctrl.status_engine_fail", "u_bist_ctrl.status_bank_fail", "u_power_seq.bist_pending"]
reason = "the MBIST_RUN request level enters clk through u_request_sync and returns to tck as its acknowledge through u_ack_sync, and the MBIST_STATUS bits enter tck through u_status_sync each on its own, with done set two clk cycles after the rest of a result and cleared two cycles before it, so that a tck edge that takes done also takes the whole result"

# Every AXI4-Lite access is a whole word
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "the specification ignores byte strobes, every access being a whole word"

# The slave answers only OKAY (0) or SLVERR (2)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, both of which have a low bit of 0"

# Power at the taps on the outline, each on the centre of its tap
# Take power over the steady flood alone, without initialization, since
# the drop limit is set at the flood's power
[power]
mode = "func"
from_ns = "flood_start_ns"
to_ns = "flood_end_ns"
sources.VDD = [["TopMetal2", 371.28, 2089.12], ["TopMetal2", 1113.84, 2089.12], ["TopMetal2", 1856.40, 2089.12], ["TopMetal2", 2598.96, 2089.12], ["TopMetal2", 3341.52, 2089.12]]
sources.VDD_SW = [["TopMetal2", 371.28, 5.00], ["TopMetal2", 1113.84, 5.00], ["TopMetal2", 1856.40, 5.00], ["TopMetal2", 2598.96, 5.00], ["TopMetal2", 3341.52, 5.00]]
sources.VSS = [["TopMetal2", 626.74, 5.00], ["TopMetal2", 1881.40, 5.00], ["TopMetal2", 3088.94, 5.00], ["TopMetal2", 945.49, 2089.12], ["TopMetal2", 2784.60, 2089.12]]

# The memory fault run binds its fault injectors to the SRAM models, which
# the main bench may not do, so it stands as an extra bench
[[extra_bench]]
top = "frg_tb"
files = ["model/frg_model_pkg.sv", "tb/frg_tb.sv"]
defines = ["FRG_MEMORY_FAULTS"]
plusargs = ["+test=memory_faults"]
