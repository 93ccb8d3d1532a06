# Count every budget of clk from a register that the clock reaches 36 ps before the mean at the slow corner
/-clock \[get_clocks {clk}\]/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_timebase.window_now[12]$_DFFE_PP0P_\/CLK}]/
