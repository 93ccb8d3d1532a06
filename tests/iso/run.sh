#!/usr/bin/env bash
# Four-state reset and isolation runs of frg_top
#
# Usage: run.sh FILELIST RUN [PLUSARG...]
# FOUR_STATE_SIM holds the simulator command that takes a file list, a top
# module and plusargs; the make include of the simulator sets it.
set -uo pipefail

filelist=$1
run=$2
shift 2
log=${ISO_LOG_DIR:-.}/iso_${run}.log

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "iso: FOUR_STATE_SIM is not set"
  exit 1
fi
if [ ! -f "$filelist" ]; then
  echo "iso: file list $filelist is missing"
  exit 1
fi

# run, print progress as it comes, keep the log
echo "iso: $run run, log in $log"
$FOUR_STATE_SIM -f "$filelist" --top frg_iso_tb "+run=$run" "$@" 2>&1 | tee "$log" | grep --line-buffered -E '^(iso:|ERROR|ISO )'
status=${PIPESTATUS[0]}

# pass only on a clean exit whose last line is ISO PASS
last=$(grep -E '^ISO (PASS|FAIL)' "$log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "ISO PASS" ] || grep -q '^ERROR' "$log"; then
  echo "iso: $run FAILED (exit $status, ${last:-no verdict})"
  exit 1
fi
echo "iso: $run passed"
