#!/bin/sh
# Engine smoke test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/eng_rtl/smoke}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

echo "smoke: linting"
verilator --lint-only -Wall -DFUNCTIONAL -Wno-SPECIFYIGN --top-module frg_engine \
  "$root/tests/unit/engine/lint.vlt" "$root/rtl/frg_pkg.sv" "$root"/rtl/common/frg_*.sv "$root"/rtl/engine/*.sv \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/lint.log" 2>&1 \
  || { cat "$out/lint.log"; echo "smoke: lint failed"; exit 1; }

echo "smoke: building in $out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL --top-module frg_engine_smoke_tb --Mdir "$out/obj" \
  "$root/rtl/frg_pkg.sv" "$root"/rtl/common/frg_clock_gate.sv "$root"/rtl/common/frg_reset_sync.sv \
  "$root"/rtl/engine/*.sv "$root/tests/unit/engine/frg_engine_smoke_tb.sv" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "smoke: build failed"; exit 1; }

echo "smoke: running"
"$out/obj/Vfrg_engine_smoke_tb" "$@" | tee "$out/run.log"
if grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "FAIL\|%Error" "$out/run.log"; then
  echo "smoke: passed"
else
  echo "smoke: failed"
  exit 1
fi
