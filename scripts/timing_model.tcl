# Timing model of one mode at one corner

# Load the routed level with this corner alone
set level $::env(MODEL_LEVEL)
source flow/$level/settings.tcl
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set stage [dict get {top 8_fill engine 7_fill} $level]
puts "model: $design $mode at $corner from $out/$stage.odb"
load_stage $stage $corner

# Read the mode's constraints with the tree built
# The copy has no set_driving_cell, because the writer would count the
# clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $out/${stage}_$corner.spef

# Write the model
set name ${design}_${mode}_$corner
set file $::env(MODEL_DIR)/$name.lib
write_timing_model -library_name $name -cell_name $design $file.new
file rename -force $file.new $file
puts "model: wrote $file"
