# Tie the merge stage's clock gate enable low, so that the gate stays shut in capture
/ \\u_merge\.u_stage_gate\.u_cell /,/;$/s/\.GATE([^)]*)/.GATE(1'b0)/
