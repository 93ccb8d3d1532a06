#!/bin/sh
# Scan capture run of one level

set -u
level=$1
out=$2
shift 2
netlists="$*"
seed=${CAPTURE_SEED:-1}
patterns=${CAPTURE_PATTERNS:-128}
limit=${CAPTURE_TIMEOUT:-900}

case $level in
  engine) top=frg_engine; chains=4 ;;
  top) top=frg_top; chains=20 ;;
  *) echo "capture: FAIL unknown level $level"; exit 1 ;;
esac

# Check the inputs
cells="$CELL_LIBRARY_DIR/sg13g2_udp.v $CELL_LIBRARY_DIR/sg13g2_stdcell.v"
for file in $netlists $REFERENCE_NETLISTS $SRAM_MODELS $cells; do
  if [ ! -f "$file" ]; then
    echo "capture: FAIL $level: no file $file"
    exit 1
  fi
done
mkdir -p "$out"
echo "capture: $level from $netlists"
echo "capture: reference $REFERENCE_NETLISTS"

# Trace the chains, the masks and the cells that scan reaches
# ROUTER and SIMULATOR hold the tool commands, each ready for its script or
# file list, and LIBRARY_OPTION marks a file whose modules yield to those of
# the same name, so that this script names no tool.
start=$(date +%s)
CAPTURE_NETLISTS="$netlists" CAPTURE_TOP=$top CAPTURE_CHAINS=$chains CAPTURE_LEVEL=$level CAPTURE_OUT="$out/$level" \
  $ROUTER scripts/scan_capture/trace.tcl > "$out/${level}_trace.log" 2>&1
status=$?
grep "^trace: " "$out/${level}_trace.log" | grep -v "^trace: chain \|^trace: reading "
if [ $status -ne 0 ] || ! grep -q "^trace: order in" "$out/${level}_trace.log"; then
  echo "capture: FAIL $level: the chains could not be traced"
  exit 1
fi

# Hold the order to the lengths that the shift check measures
SCAN_NETLISTS="$netlists" SCAN_TOP=$top SCAN_CHAINS=$chains SCAN_LENGTHS="$out/$level.lengths" \
  $ROUTER scripts/scan_shift/scan_chains.tcl > "$out/${level}_lengths.log" 2>&1
status=$?
awk '{ count[$1]++ } END { for (chain in count) printf "+length%d=%d\n", chain, count[chain] }' "$out/$level.order" \
  | sort > "$out/$level.order_lengths"
if [ $status -ne 0 ] || ! sort "$out/$level.lengths" | cmp -s - "$out/$level.order_lengths"; then
  echo "capture: FAIL $level: the traced order disagrees with the measured chain lengths"
  exit 1
fi
echo "capture: $level chain lengths agree with the shift check, $(date +%s | awk -v start=$start '{ print $1 - start }') s"

# Load, capture and unload on the final netlist
if [ $level = top ]; then
  echo '`define CAPTURE_TOP' > "$out/${level}_final.svh"
else
  : > "$out/${level}_final.svh"
fi
printf '%s\n' $cells $SRAM_MODELS $netlists "$out/${level}_final.svh" scripts/scan_capture/capture_tb.sv > "$out/${level}_final.f"
echo "capture: $patterns patterns from seed $seed through the final netlist, log $out/${level}_final.log"
start=$(date +%s)
timeout $limit $SIMULATOR "$out/${level}_final.f" +order="$out/$level.order" +unload="$out/$level.unload" \
  +seed=$seed +patterns=$patterns > "$out/${level}_final.log" 2>&1
status=$?
grep "capture: \|^CAPTURE " "$out/${level}_final.log" | grep -v "^capture: pattern " | head -20
if [ $status -eq 124 ]; then
  echo "capture: FAIL $level: the final netlist's run timed out after $limit s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^CAPTURE UNLOADED $patterns patterns" "$out/${level}_final.log"; then
  echo "capture: FAIL $level: the final netlist's run failed (exit $status)"
  exit 1
fi
echo "capture: $level final netlist loaded, captured and unloaded in $(date +%s | awk -v start=$start '{ print $1 - start }') s"

# Set the same state in the reference, clock it once and compare
cat "$out/${level}_final.svh" > "$out/${level}_reference.svh"
echo '`define CAPTURE_REFERENCE' >> "$out/${level}_reference.svh"
{
  for file in $cells; do
    echo "$LIBRARY_OPTION $file"
  done
  printf '%s\n' $SRAM_MODELS scripts/scan_capture/reference_cells.sv $REFERENCE_NETLISTS \
    "$out/${level}_reference.svh" scripts/scan_capture/capture_tb.sv
} > "$out/${level}_reference.f"
echo "capture: comparing with the reference, log $out/${level}_reference.log"
start=$(date +%s)
timeout $limit $SIMULATOR "$out/${level}_reference.f" +order="$out/$level.order" +unload="$out/$level.unload" \
  +masks="$out/$level.masks" +mismatches="$out/$level.mismatches" +unchanged="$out/$level.unchanged" \
  +seed=$seed +patterns=$patterns \
  > "$out/${level}_reference.log" 2>&1
status=$?
grep "capture: \|^CAPTURE " "$out/${level}_reference.log" | grep -v "^capture: pattern .* 0 mismatches" | head -60
if [ $status -eq 124 ]; then
  echo "capture: FAIL $level: the reference run timed out after $limit s"
  exit 1
fi
if [ $status -ne 0 ] || [ "$(grep -c '^CAPTURE PASS' "$out/${level}_reference.log")" -ne 1 ]; then
  echo "capture: FAIL $level: the unloaded state differs from the reference (exit $status)"
  exit 1
fi
echo "capture: reference compared in $(date +%s | awk -v start=$start '{ print $1 - start }') s"
echo "capture: PASS $level, $patterns patterns, masks in $out/$level.masks"
