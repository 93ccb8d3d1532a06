# Top fill

source flow/top/settings.tcl
source flow/common/fill.tcl
load_stage 7_final slow

# Clearances, in um
# Clock wires and the slowest paths keep fill further off than the kit's
# 0.42 um, beside them and above and below, so that fill adds little to
# their capacitance. The chip's TopMetal2 straps land on the taps from the
# outline. The engines' margin is the widest space that the kit's fill
# rules ask, TM2Fil.c.
set fill_pin_clearance 1.0
set fill_tap_clearance 5.0
set fill_engine_margin 3.0
set fill_bank_halo 1.0
set fill_clock_layers {Metal3 Metal4 Metal5 TopMetal1}
set fill_clock_clearance 1.0
set fill_path_slack 0.6
set fill_path_clearance 1.0
fill_open $out/8_fill.keepouts

# Keep the pins reachable from the chip
keep_pins $fill_pin_clearance

# Keep the supply taps and the chip's TopMetal2 way in to them
keep_taps TopMetal2 $fill_tap_clearance

# Leave the engines' insides to the engine's own fill
keep_instances engines $engine $fill_engine_margin

# Keep the banks clear on their own layers
keep_blocks banks $fill_bank_halo

# Keep clock wires apart from fill, beside and above and below them
keep_nets clocks [clock_nets] $fill_clock_layers $fill_clock_clearance 1

# Keep the slowest paths' wires apart from fill, beside and above and below them
set ::clock_tree_built 1
read_sdc constraints/frg_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/7_final_slow.spef
keep_nets "slow paths" [slow_path_nets $fill_path_slack 4000] $fill_routing $fill_path_clearance 1
fill_close

# Fill and load the metal into the database
run_fill $out/7_final.gds $out/8_fill.keepouts $out/8_fill.metal $out/8_fill_frontend.gds $fill_layers \
  [list $engine $bank]
load_fill $out/8_fill.metal

# Save
write_db $out/8_fill.odb
write_def $out/8_fill.def
write_grounded_fill $out/8_fill_grounded.def VSS
puts "fill: wrote $out/8_fill.odb"
