name,figure,value
dint,bench_frame_latency_cycles,7
dint,bench_west_accept_pct,100
dint,cell_area_um2,1.91941e+06
dint,core_area_um2,9.9454e+06
dint,die_area_um2,1.00854e+07
dint,excepted_endpoints,258
dint,exceptions,12
dint,hold_slack_ns,0.011184
dint,max_delays_ns,43.292
dint,period_ns,11.764
dint,power_mw,79.5431
dint,setup_slack_ns,0.001353
dint,synth_cells,78267
dint,timed_endpoints,52053
dint,wire_length_um,9.16706e+06
