name,figure,value
icefisher,bench_mbist_cycles,2584
icefisher,bench_multipliers,2
icefisher,bench_stack_cycles,38
icefisher,bench_station_pass_cycles,657
icefisher,cell_area_um2,1.33597e+06
icefisher,core_area_um2,3.39804e+06
icefisher,die_area_um2,6.5115e+06
icefisher,excepted_endpoints,468
icefisher,exceptions,24
icefisher,hold_slack_ns,0.02519
icefisher,max_delays_ns,7.5
icefisher,multicycles,5
icefisher,period_ns,7.5
icefisher,power_mw,75.0696
icefisher,setup_slack_ns,0.332217
icefisher,station_pass_at_four,328.5
icefisher,synth_cells,53389
icefisher,timed_endpoints,92011
icefisher,wire_length_um,5.04666e+06
