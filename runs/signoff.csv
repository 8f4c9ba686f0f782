name,figure,value
dint,bench_frame_latency_cycles,7
dint,bench_rate_change_gap_cycles,2179
dint,bench_west_accept_pct,100
dint,cell_area_um2,1.92698e+06
dint,core_area_um2,9.99195e+06
dint,die_area_um2,1.01322e+07
dint,excepted_endpoints,260
dint,exceptions,12
dint,hold_slack_ns,0.011594
dint,max_delays_ns,43.292
dint,period_ns,11.764
dint,power_mw,51.6603
dint,setup_slack_ns,0.063813
dint,synth_cells,78348
dint,timed_endpoints,53270
dint,wire_length_um,9.53413e+06
dint_eco1,bench_frame_latency_cycles,7
dint_eco1,bench_west_accept_pct,100
dint_eco1,cell_area_um2,1.88574e+06
dint_eco1,core_area_um2,9.96495e+06
dint_eco1,die_area_um2,1.0105e+07
dint_eco1,excepted_endpoints,260
dint_eco1,exceptions,12
dint_eco1,hold_slack_ns,0.010493
dint_eco1,max_delays_ns,43.292
dint_eco1,period_ns,11.764
dint_eco1,power_mw,50.8878
dint_eco1,setup_slack_ns,0.45693
dint_eco1,synth_cells,78261
dint_eco1,timed_endpoints,52072
dint_eco1,wire_length_um,9.24838e+06
dint_two_tables,bench_frame_latency_cycles,7
dint_two_tables,bench_rate_change_gap_cycles,0
dint_two_tables,bench_west_accept_pct,100
dint_two_tables,cell_area_um2,2.14573e+06
dint_two_tables,core_area_um2,1.02406e+07
dint_two_tables,die_area_um2,1.03827e+07
dint_two_tables,excepted_endpoints,260
dint_two_tables,exceptions,12
dint_two_tables,hold_slack_ns,0.012022
dint_two_tables,max_delays_ns,43.292
dint_two_tables,period_ns,11.764
dint_two_tables,power_mw,51.3387
dint_two_tables,setup_slack_ns,0.169297
dint_two_tables,synth_cells,87292
dint_two_tables,timed_endpoints,59072
dint_two_tables,wire_length_um,1.05698e+07
