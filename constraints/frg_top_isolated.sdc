# frg_top isolated mode

source [file join [file dirname [info script]] frg_top_func.sdc]

# Clamps closed
# Every clamp gate's enable is held low, as the power sequencer holds it
# while the engines are off, so nothing from an engine output is timed.
set_case_analysis 0 [get_pins -of_objects [get_cells u_clamp*] -filter "lib_pin_name == B"]
