# Rename one flop, so that the reference has no register of its name
s/ \\u_store\.vrd_valid\$_DFF_PP0_ / \\u_store.vrd_valid_renamed /
