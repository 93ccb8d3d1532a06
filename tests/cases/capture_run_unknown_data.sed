# Leave one compared flop's data input open, so that it captures an unknown
/ \\u_merge\.threshold\[3\]\$_DFF_P_ /,/;$/s/\.D([^)]*)/.D(1'bx)/
