# A bad case for the electromigration check: a copy of a level's supply
# wiring (scripts/em_wiring.tcl) in which each TopVia2 array of the net
# `net` within 10 um of the supply pin `tap` is cut to a single via. The
# array keeps its place, so that the drop run's segments there still land
# on it, and the one cut then carries the tap's current.
# Run it over the wiring file twice: the first pass finds the pin.
#   awk -v net=VSS -v tap=VSS_tap_north1 -f em_tap_single_via.awk W W
NR == FNR {
  if ($1 == "pin" && $2 == net && $3 == tap) {
    x0 = $5 - 10; y0 = $6 - 10; x1 = $7 + 10; y1 = $8 + 10; found = 1
  }
  next
}
!found { print "em_tap_single_via: no pin " tap " of " net > "/dev/stderr"; exit 1 }
$1 == "via" && $2 == net && $3 == "TopVia2" && $7 < x1 && $9 > x0 && $8 < y1 && $10 > y0 {
  $6 = 1; $19 = 1; $20 = 1; cut++
}
{ print }
END { if (found) print "em_tap_single_via: " cut " arrays cut to a single via" > "/dev/stderr" }
