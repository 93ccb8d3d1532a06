# Drop the top's bound on pwr_good and rst_n
/^set_max_delay -ignore_clock_latency -from \[get_ports {pwr_good rst_n}\] 8.333000$/d
