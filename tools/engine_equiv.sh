#!/bin/sh
# Equivalence of the placed engine with its RTL (gatesyn ref, eqcheck)
set -e
build=$(realpath "$1")
threads=$2
work=$build/equiv
kit=$FLOW_HOME/platforms/ihp-sg13g2
cells=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
rtl="rtl/frg_pkg.sv $(ls rtl/common/*.sv | sort) $(ls rtl/engine/*.sv | sort)"

# Lay out the job: eqcheck takes no link and no input in its own folder
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: reference from the RTL, without the scan outputs"
gatesyn ref --top frg_engine --lib "$cells" --lib "$sram" --remove-port scan_out \
  --threads "$threads" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

echo "equiv: placed netlist, without the scan outputs"
STRIP_DB=$build/3_place.odb STRIP_PORTS='scan_out*' STRIP_OUT=$work/in/net.v \
  laypnr -threads "$threads" -exit flow/common/netlist_without_ports.tcl > "$work/net.log" 2>&1 \
  || { tail -20 "$work/net.log"; exit 1; }

# Prove the netlist with scan held off, from a reset of four clk ticks
# The control rule is off because registers that reset to 1 hold their
# complement in the kit's reset-to-0 flops, and so have no partner in the
# reference; glitches on clocks and resets then go unchecked. The four
# ticks cover the two stages of the engine's reset synchronizer and the
# reset behind them; from any power-up state the proof does not decide.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'frg_engine'
verilog_design2_top: 'frg_engine'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
control_rule: off
budget_wall_s: 900
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "equiv: proving"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, eqcheck ended with $status"
  exit 1
fi
echo "equiv: the placed netlist equals the RTL"

