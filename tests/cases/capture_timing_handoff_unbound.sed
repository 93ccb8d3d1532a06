# Drop the top's bound on the resets and pwr_good in capture
/^set_max_delay -ignore_clock_latency -from \[get_ports {[^}]*rst_n[^}]*}\] 40.000000$/d
