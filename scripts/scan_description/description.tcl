# Scan description reader

# Read a description into a dictionary
# Keys: design, source, commit, clocks (name to period, rise and fall),
# pins (name to shift and capture values) and chains (index to a dictionary
# of scan_in, scan_out, clock, edge, length, inversion and flops, each flop
# a list of position, instance, cell, output and inversion).
proc read_description {path} {
  if {![file exists $path]} {
    error "no description $path"
  }
  set description [dict create design "" source "" commit "" clocks {} pins {} chains {}]
  set channel [open $path r]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    set where "$path line $line_number"
    switch [lindex $fields 0] {
      design - source - commit {
        expect_fields $fields 2 $where
        dict set description [lindex $fields 0] [lindex $fields 1]
      }
      clock {
        expect_fields $fields 5 $where
        lassign $fields - name period rise fall
        foreach value [list $period $rise $fall] {
          if {![string is double -strict $value]} {
            error "$where: clock time $value is not a number"
          }
        }
        dict set description clocks $name [list $period $rise $fall]
      }
      pin {
        expect_fields $fields 4 $where
        lassign $fields - name shift capture
        foreach value [list $shift $capture] {
          if {$value ni {0 1}} {
            error "$where: pin value $value is neither 0 nor 1"
          }
        }
        dict set description pins $name [list $shift $capture]
      }
      chain {
        expect_fields $fields 8 $where
        lassign $fields - index scan_in scan_out clock edge length inversion
        expect_integer $index $where
        expect_integer $length $where
        if {$edge ni {rising falling}} {
          error "$where: edge $edge is neither rising nor falling"
        }
        if {$inversion ni {0 1}} {
          error "$where: inversion $inversion is neither 0 nor 1"
        }
        if {[dict exists $description chains $index]} {
          error "$where: chain $index is given twice"
        }
        dict set description chains $index [dict create scan_in $scan_in scan_out $scan_out clock $clock \
          edge $edge length $length inversion $inversion flops {}]
      }
      flop {
        expect_fields $fields 7 $where
        lassign $fields - index position instance cell output inversion
        if {![dict exists $description chains $index]} {
          error "$where: flop of chain $index before its chain line"
        }
        set flops [dict get $description chains $index flops]
        if {$position != [llength $flops] + 1} {
          error "$where: position $position follows position [llength $flops]"
        }
        if {$inversion ni {0 1}} {
          error "$where: inversion $inversion is neither 0 nor 1"
        }
        lappend flops [list $position $instance $cell $output $inversion]
        dict set description chains $index flops $flops
      }
      default {
        error "$where: unknown line [lindex $fields 0]"
      }
    }
  }
  close $channel

  # Check each chain's length against its flops
  dict for {index chain} [dict get $description chains] {
    if {[llength [dict get $chain flops]] != [dict get $chain length]} {
      error "$path: chain $index gives length [dict get $chain length] and lists [llength [dict get $chain flops]] flops"
    }
  }
  return $description
}

proc expect_fields {fields count where} {
  if {[llength $fields] != $count} {
    error "$where: [lindex $fields 0] line has [llength $fields] fields, not $count"
  }
}

proc expect_integer {value where} {
  if {![string is integer -strict $value] || $value < 0} {
    error "$where: $value is not a count"
  }
}

# Name an instance as the netlist spells it, without escapes
proc plain_name {name} {
  string map {\\ {}} $name
}
