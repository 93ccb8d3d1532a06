#!/bin/sh
# Scan shift run of one level

set -u
level=$1
out=$2
shift 2
netlists="$*"

case $level in
  engine) top=frg_engine; chains=4 ;;
  top) top=frg_top; chains=20 ;;
  *) echo "scan: FAIL unknown level $level"; exit 1 ;;
esac

# Check the inputs
for file in $netlists $SRAM_MODELS "$CELL_LIBRARY_DIR/sg13g2_udp.v" "$CELL_LIBRARY_DIR/sg13g2_stdcell.v"; do
  if [ ! -f "$file" ]; then
    echo "scan: FAIL $level: no file $file"
    exit 1
  fi
done
mkdir -p "$out"
echo "scan: $level from $netlists"

# Measure the chains in the netlist
# ROUTER and SIMULATOR hold the tool commands, each ready for its script or
# file list, so that this script names no tool.
SCAN_NETLISTS="$netlists" SCAN_TOP=$top SCAN_CHAINS=$chains SCAN_LENGTHS="$out/$level.lengths" \
  $ROUTER scripts/scan_shift/scan_chains.tcl > "$out/${level}_chains.log" 2>&1
status=$?
grep "^chains: " "$out/${level}_chains.log"
if [ $status -ne 0 ] || ! grep -q "^chains: $chains chains" "$out/${level}_chains.log"; then
  echo "scan: FAIL $level: the chains could not be measured"
  exit 1
fi

# Shift a pattern through every chain
if [ $level = top ]; then
  echo '`define SCAN_TOP' > "$out/${level}_level.svh"
else
  : > "$out/${level}_level.svh"
fi
printf '%s\n' "$CELL_LIBRARY_DIR/sg13g2_udp.v" "$CELL_LIBRARY_DIR/sg13g2_stdcell.v" $SRAM_MODELS $netlists \
  "$out/${level}_level.svh" scripts/scan_shift/scan_shift_tb.sv > "$out/$level.f"
echo "scan: shifting $level, log $out/${level}_shift.log"
timeout 900 $SIMULATOR "$out/$level.f" $(cat "$out/$level.lengths") > "$out/${level}_shift.log" 2>&1
status=$?
grep "scan: \|^SCAN " "$out/${level}_shift.log" | head -60
if [ $status -ne 0 ] || [ "$(grep -c '^SCAN PASS' "$out/${level}_shift.log")" -ne 1 ]; then
  echo "scan: FAIL $level: the shift run failed (exit $status)"
  exit 1
fi
echo "scan: PASS $level, $chains chains"
