# Tie one flop's scan enable high, so that it takes its scan input in capture
/ \\u_merge\.time_local\[5\]\$_DFF_P_ /,/;$/s/\.SCE([^)]*)/.SCE(1'b1)/
