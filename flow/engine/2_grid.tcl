# Engine power grid

source flow/engine/settings.tcl
load_stage 1_floorplan slow

# Join cell and SRAM supplies
# VDDARRAY! of the SRAMs is the same rail as their periphery's VDD!.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay rails and the block's supply pins
# TopMetal1 straps run the full height and are the pins that the top's
# TopMetal2 straps sit on, so they are wide and evenly spaced.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.0 -spacing 31.5 -offset 15.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5
# A 20 um pitch puts straps of both nets over the SRAM periphery, whose
# VDD! pins reach only 38.8 um into the macro. Its halo stays narrow, so
# that the rails beside the SRAM still get their vias to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build and check
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save, with an early abstract for the top's floorplan
write_db $out/2_grid.odb
write_def $out/2_grid.def
file mkdir $out/views
source flow/common/abstract.tcl
write_block_abstract $out/views/$design.lef TopMetal1
