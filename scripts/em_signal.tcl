# Signal nets for the electromigration bound (scripts/em_signal.py)
#
# Loads a level's final filled database with the typical libraries and
# sign-off's typical parasitics, which its power run used, and takes each
# net's transition density from sign-off's activity file. It then writes,
# for every clock net (by the database's signal type) and for the hundred
# other nets with the highest transition density (ties go to the larger
# capacitance), one line:
#   net NAME KIND DENSITY_PER_S CAP_PF LAYER:WIDTH_UM ...
# with the narrowest routed wire of the net on each layer. Nothing is
# judged here.
#
# Environment: EM_SETTINGS (the level's settings script), EM_STAGE,
# EM_SPEF, EM_ACTIVITY, EM_OUT, EM_COUNT.

source $::env(EM_SETTINGS)
load_stage $::env(EM_STAGE) typ
read_spef $::env(EM_SPEF)

# Sign-off's activity: transitions per second and duty of each pin and
# port, from the lines that set them; the file's closing loop, which hands
# them to its timer, is not run here
namespace eval ::so {}
set channel [open $::env(EM_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $channel
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  puts "em_signal: FAIL $::env(EM_ACTIVITY) holds no activity"
  exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The driver's activity names the net's
proc density {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set key "[string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]"
    if {[info exists ::so::activity($key)]} { return [lindex $::so::activity($key) 0] }
  }
  foreach bterm [$net getBTerms] {
    set key [string map {\\ {}} [$bterm getName]]
    if {[info exists ::so::activity($key)]} { return [lindex $::so::activity($key) 0] }
  }
  return ""
}

set clocks {}
set others {}
set missing 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} { continue }
  if {[$net getWire] eq "NULL" || [$net getWire] eq ""} { continue }
  set d [density $net]
  if {$d eq ""} {
    incr missing
    if {$type eq "CLOCK"} {
      puts "em_signal: FAIL clock net [$net getName] has no activity"
      exit 1
    }
    continue
  }
  if {$type eq "CLOCK"} {
    lappend clocks [list $net $d]
  } else {
    lappend others [list $net $d]
  }
}
puts "em_signal: [llength $clocks] clock nets, [llength $others] other routed nets with activity, $missing without"

# Capacitance of a net from the timer, the larger of rise and fall, in pF
proc capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 5 [string map {\\ {}} [$net getName]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $text -> low high]} {
    puts "em_signal: FAIL no capacitance for [$net getName]"
    exit 1
  }
  if {$high eq ""} { set high $low }
  return [expr {max($low, $high)}]
}

# The narrowest routed wire of a net on each layer, router patches aside
proc widths {net} {
  set narrow [dict create]
  set it [odb::dbWireShapeItr]
  $it begin [$net getWire]
  set shape [odb::dbShape]
  while {[$it next $shape]} {
    if {[$shape isVia] || [$it isPatch]} { continue }
    set layer [[$shape getTechLayer] getName]
    set width [expr {min([$shape getDX], [$shape getDY]) / $::dbu}]
    if {![dict exists $narrow $layer] || $width < [dict get $narrow $layer]} {
      dict set narrow $layer $width
    }
  }
  return $narrow
}

# The hundred other nets that switch most
set ranked {}
foreach entry $others {
  lassign $entry net d
  lappend ranked [list $net $d]
}
set ranked [lsort -real -decreasing -index 1 $ranked]
set cut [lindex $ranked [expr {$::env(EM_COUNT) - 1}] 1]
set pool {}
foreach entry $ranked {
  if {[lindex $entry 1] < $cut} { break }
  lappend pool [list {*}$entry [capacitance [lindex $entry 0]]]
}
set pool [lsort -real -decreasing -index 2 $pool]
set pool [lsort -real -decreasing -index 1 $pool]  ;# lsort is stable
set chosen [lrange $pool 0 [expr {$::env(EM_COUNT) - 1}]]

set out [open $::env(EM_OUT) w]
puts $out "# signal nets of [$block getName]: clock nets and the $::env(EM_COUNT) other nets with the highest transition density"
foreach entry $clocks {
  lassign $entry net d
  set line "net [string map {\\ {}} [$net getName]] clock $d [capacitance $net]"
  dict for {layer width} [widths $net] { append line " $layer:[format %.3f $width]" }
  puts $out $line
}
foreach entry $chosen {
  lassign $entry net d c
  set line "net [string map {\\ {}} [$net getName]] signal $d $c"
  dict for {layer width} [widths $net] { append line " $layer:[format %.3f $width]" }
  puts $out $line
}
close $out
puts "em_signal: wrote $::env(EM_OUT)"
