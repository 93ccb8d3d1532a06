# A bad case for the scan description check: a copy of the top's
# description in which the flops at positions 300 and 301 of chain 5 (in
# engine 1) have changed places, as a pattern generator that loads the
# wrong bit into each of them would see it.
# Run it over the description twice: the first pass finds both flops.
#   awk -f scan_description_swapped.awk D D
NR == FNR {
  if ($1 == "flop" && $2 == 5 && $3 == 300) first = $4
  if ($1 == "flop" && $2 == 5 && $3 == 301) second = $4
  next
}
first == "" || second == "" { print "scan_description_swapped: chain 5 has no positions 300 and 301" > "/dev/stderr"; exit 1 }
$1 == "flop" && $2 == 5 && $3 == 300 { $4 = second }
$1 == "flop" && $2 == 5 && $3 == 301 { $4 = first }
{ print }
END { if (first != "") print "scan_description_swapped: " first " and " second " swapped" > "/dev/stderr" }
