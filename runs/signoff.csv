name,figure,value
frg_engine,bench_flood_end_ns,84811
frg_engine,bench_flood_start_ns,18156
frg_engine,bench_latency_cycles,8
frg_engine,bench_port_mpps,60.01
frg_engine,cell_area_um2,324712
frg_engine,core_area_um2,1.20251e+06
frg_engine,die_area_um2,1.21851e+06
frg_engine,excepted_endpoints,654
frg_engine,exceptions,12
frg_engine,hold_slack_ns,0.055592
frg_engine,max_delays_ns,3.88
frg_engine,period_ns,8.333
frg_engine,power_mw,38.5205
frg_engine,setup_slack_ns,0.574821
frg_engine,synth_cells,10798
frg_engine,timed_endpoints,20563
frg_engine,wire_length_um,1.43008e+06
frg_top,bench_flood_end_ns,84811
frg_top,bench_flood_start_ns,18156
frg_top,bench_latency_cycles,8
frg_top,bench_port_mpps,60.01
frg_top,cell_area_um2,648995
frg_top,core_area_um2,7.49436e+06
frg_top,die_area_um2,7.77505e+06
frg_top,excepted_endpoints,17028
frg_top,exceptions,43
frg_top,hold_slack_ns,0.100604
frg_top,max_delays_ns,65
frg_top,period_ns,8.333
frg_top,power_mw,209.456
frg_top,setup_slack_ns,0.701748
frg_top,synth_cells,23455
frg_top,timed_endpoints,64021
frg_top,wire_length_um,5.32584e+06
