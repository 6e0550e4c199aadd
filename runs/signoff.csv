name,figure,value
icefisher,bench_mbist_cycles,2584
icefisher,bench_multipliers,2
icefisher,bench_stack_cycles,38
icefisher,bench_station_pass_cycles,648
icefisher,cell_area_um2,1.30988e+06
icefisher,core_area_um2,3.45077e+06
icefisher,die_area_um2,6.588e+06
icefisher,excepted_endpoints,488
icefisher,exceptions,24
icefisher,hold_slack_ns,0.107268
icefisher,max_delays_ns,7.5
icefisher,multicycles,5
icefisher,period_ns,7.5
icefisher,power_mw,72.6028
icefisher,setup_slack_ns,0.039224
icefisher,station_pass_at_four,324
icefisher,synth_cells,57456
icefisher,timed_endpoints,88673
icefisher,wire_length_um,5.23614e+06
