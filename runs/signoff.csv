name,figure,value
frg_engine,bench_latency_cycles,8
frg_engine,bench_port_mpps,60.01
frg_engine,cell_area_um2,311612
frg_engine,core_area_um2,1.20251e+06
frg_engine,die_area_um2,1.21851e+06
frg_engine,excepted_endpoints,300
frg_engine,exceptions,8
frg_engine,hold_slack_ns,0.058642
frg_engine,max_delays_ns,3.88
frg_engine,period_ns,8.333
frg_engine,power_mw,29.6
frg_engine,setup_slack_ns,0.638864
frg_engine,synth_cells,10461
frg_engine,timed_endpoints,13275
frg_engine,wire_length_um,1.39289e+06
