#!/bin/bash
# Build and run the top-level smoke test in Verilator
set -e
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=${OUT:-$root/build/top_rtl/smoke}
engine=${ENGINE_FILES:-$root/rtl/engine/*.sv}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
echo "smoke: building in $out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module frg_top_smoke_tb -Mdir "$out/obj" \
  "$root"/rtl/frg_pkg.sv "$root"/rtl/common/*.sv $engine "$root"/rtl/top/*.sv \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$root"/tests/unit/top/frg_top_smoke_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "smoke: running"
"$out/obj/Vfrg_top_smoke_tb" | tee "$out/run.log"
grep -q "^BENCH PASS$" "$out/run.log"
