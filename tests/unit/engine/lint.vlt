`verilator_config
// shared constants that the top uses
lint_off -rule UNUSEDPARAM -file "*rtl/frg_pkg.sv"
// scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/frg_engine.sv" -match "*'scan_in'*"
// the hash function returns a fixed 16-bit word
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/frg_hash_stage.sv" -match "*_hash'\[15:*"
// kit models carry a time scale
lint_off -rule TIMESCALEMOD
// assertions are disabled in reset
lint_off -rule SYNCASYNCNET -file "*rtl/engine/frg_engine.sv"
// kit cell and SRAM models
lint_off -file "*/libs.ref/*"
