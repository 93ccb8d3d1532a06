# Count the engine's descriptor input budget from the clock port
/^set_input_delay .*\[get_ports {desc_data\[0\]/s/ -reference_pin \[get_pins {[^}]*}\]//
