#!/bin/sh
# Broken netlist for the scan check

set -eu
kind=$1
netlist=$2
copy=$3
mkdir -p "$(dirname "$copy")"

case $kind in
  # Tie the scan input of the 1000th scan flop low
  cut)
    awk '/\.SCD\(/ { count++; if (count == 1000) sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' "$netlist" > "$copy" ;;
  # Tie the scan enable of the 1000th scan flop low
  enable)
    awk '/\.SCE\(/ { count++; if (count == 1000) sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)") } { print }' "$netlist" > "$copy" ;;
  # Exchange the scan inputs of the 100th and 2000th scan flops
  swap)
    awk '
      function scan_input(line) {
        start = index(line, ".SCD(") + 5
        return substr(line, start, index(substr(line, start), ")") - 1)
      }
      function replace(line, net) {
        start = index(line, ".SCD(") + 5
        return substr(line, 1, start - 1) net substr(line, start + index(substr(line, start), ")") - 1)
      }
      FNR == NR { if (/\.SCD\(/ && ++seen == 100) first = scan_input($0); if (/\.SCD\(/ && seen == 2000) second = scan_input($0); next }
      /\.SCD\(/ { count++; if (count == 100) $0 = replace($0, second); else if (count == 2000) $0 = replace($0, first) }
      { print }' "$netlist" "$netlist" > "$copy" ;;
  *)
    echo "break: unknown kind $kind"
    exit 1 ;;
esac

if cmp -s "$netlist" "$copy"; then
  echo "break: FAIL the $kind copy equals $netlist"
  exit 1
fi
echo "break: $kind copy of $netlist in $copy"
diff "$netlist" "$copy" | grep '^[<>]' || true
