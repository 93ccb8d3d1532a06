# frg_top power intent

set_design_top frg_top
set_scope .

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_ENGINE -elements {u_engine0 u_engine1 u_engine2 u_engine3}

# Supplies
# VDD_SW is switched by a load switch on the board, which pwr_sw_en drives,
# so the block holds no switch of its own. VSS is shared and joined in metal.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD -domain PD_TOP
create_supply_net VDD_SW -domain PD_ENGINE
create_supply_net VSS -domain PD_TOP
create_supply_net VSS -domain PD_ENGINE -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ENGINE -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
add_port_state VDD -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst frg_top_states -supplies {VDD VDD_SW VSS}
add_pst_state running -pst frg_top_states -state {ON ON GND}
add_pst_state standby -pst frg_top_states -state {ON OFF GND}

# Isolation
# The clamps stand in the RTL as AND gates on VDD (frg_clamp, one instance
# an engine), because the library has no isolation cell. They force every
# engine output to 0 while isolate is high. test_mode opens them for scan.
set_isolation iso_engine -domain PD_ENGINE -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal isolate -isolation_sense high \
  -clamp_value 0 -location parent

# Level shifters
# Both domains run at 1.2 V. There is no retention either, because the
# engines clear their context tables on every wake.
set_level_shifter no_shift -domain PD_ENGINE -applies_to both -no_shift
