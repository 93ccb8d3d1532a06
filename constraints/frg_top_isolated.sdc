# frg_top isolated mode

# Clamps closed
# The functional constraints hold every clamp enable low when this is set.
set ::sdc_clamps_closed 1
source [file join [file dirname [info script]] frg_top_func.sdc]
