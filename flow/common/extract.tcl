# Extraction at the sign-off corners

# The router's own extraction read 0.24 ns more or less setup slack than
# sign-off's on the same routed top, depending on how its corners were
# scaled, with no single scale that fitted every path. This step therefore
# runs in OpenROAD, on the DEF, with the extraction that sign-off uses.
# EXTRACT_LEFS lists the LEFs, technology first, EXTRACT_DEF the layout and
# EXTRACT_PREFIX the start of the files written.
set lefs $::env(EXTRACT_LEFS)
set prefix $::env(EXTRACT_PREFIX)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give every cut layer the resistance that the technology LEF states
# The rules hold no via resistance.
set tech [ord::get_db_tech]
set channel [open [lindex $lefs 0]]
set layer ""
set cut 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^LAYER\s+(\w+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE\s+([\d.eE+-]+)} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "extract: $layer $ohms ohm a cut"
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
    set cut 0
  }
}
close $channel

# Extract at nominal, for the typical corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef ${prefix}_typ.spef

# Write the slow and fast corners' files
# The kit's rules are nominal. The slow corner takes maximum RC and the
# fast one minimum RC, with capacitance 12% above and below nominal, which
# is the spread of the kit's own corner rule sets.
set channel [open ${prefix}_typ.spef]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open ${prefix}_$corner.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
puts "extract: wrote [file tail $prefix]_slow.spef, _typ.spef and _fast.spef"
