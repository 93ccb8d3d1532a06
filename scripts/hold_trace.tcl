# Hold cells on a shared net

# Loads one corner of a top stage, then names for each given cell the
# endpoints behind it with their hold and setup slack, and for each load
# of the last cell the worst endpoint of either kind. The hold endpoint
# whose slack less the cells' delay misses the margin is the one that
# called for them.
source flow/top/settings.tcl
set corner $::env(TRACE_CORNER)
set stage $::env(TRACE_STAGE)
load_stage $stage $corner
set ::clock_tree_built 1
read_sdc constraints/frg_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/${stage}_$corner.spef

# Show each cell and its nets
foreach name $::env(TRACE_CELLS) {
  set cell [get_cells $name]
  puts "trace: cell $name [get_property $cell ref_name]"
  foreach pin [get_pins -of_objects $cell] {
    puts "trace:   [get_full_name $pin] [get_property $pin direction] net [get_full_name [get_nets -of_objects $pin]]"
  }
}

# Split the last cell's loads by their worst endpoints
set last [lindex $::env(TRACE_CELLS) end]
set output [get_pins -of_objects [get_cells $last] -filter "direction == output"]
foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
  foreach kind {min max} {
    set ends [find_timing_paths -through $load -path_delay $kind -group_path_count 2000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set where ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $end endpoint]]
      }
    }
    puts [format "trace: load %s, %s: %d endpoints, worst %s at %s" [get_full_name $load] \
      [expr {$kind eq "min" ? "hold" : "setup"}] [llength $ends] $worst $where]
  }
}

# Show the worst path of each kind through the last cell
report_checks -path_delay min -through $output -digits 3 -fields {cap slew fanout}
report_checks -path_delay max -through $output -digits 3 -fields {cap slew fanout}
