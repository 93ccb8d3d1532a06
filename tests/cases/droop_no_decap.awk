# Decap taken out of one region
# A copy of a level's placed DEF without the decap cells whose origin lies
# in the box x0 y0 x1 y1 (um), so that the region's free sites hold none.
# Run it over the DEF twice: the first pass counts the cells it drops. The
# names of the dropped cells go to the file `removed`, one a line.
#   awk -v x0=900 -v y0=226.8 -v x1=975 -v y1=302.4 -v removed=R -f droop_no_decap.awk D D
function inside(line,    f, n, i) {
  if (line !~ /^ *- .* sg13g2_decap_[0-9]+ .*\( -?[0-9]+ -?[0-9]+ \)/) return 0
  n = split(line, f, /[ ()]+/)
  for (i = 1; i < n; i++) {
    if (f[i] == "PLACED" || f[i] == "FIXED") {
      x = f[i + 1] / units; y = f[i + 2] / units
      return x >= x0 && x < x1 && y >= y0 && y < y1
    }
  }
  return 0
}
/^UNITS DISTANCE MICRONS/ { units = $4 }
/^COMPONENTS / { section = 1 }
/^END COMPONENTS/ { section = 0 }
NR == FNR {
  if (section && inside($0)) {
    dropped++
    name = $2
    gsub(/\\/, "", name)
    print name > removed
  }
  next
}
FNR == 1 { section = 0 }
/^COMPONENTS / { print "COMPONENTS " ($2 - dropped) " ;"; next }
section && inside($0) { next }
{ print }
END { print "droop_no_decap: " dropped " decap cells taken out" > "/dev/stderr" }
