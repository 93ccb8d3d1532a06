# Constraint on a port that the engine lacks
set_input_delay -clock clk -max 4.2 [get_ports desc_parity]
