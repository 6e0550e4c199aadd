name,figure,value
icefisher,bench_mbist_cycles,2584
icefisher,bench_multipliers,2
icefisher,bench_stack_cycles,38
icefisher,bench_station_pass_cycles,657
icefisher,cell_area_um2,1.36336e+06
icefisher,core_area_um2,3.56795e+06
icefisher,die_area_um2,6.759e+06
icefisher,excepted_endpoints,492
icefisher,exceptions,24
icefisher,hold_slack_ns,0.11537
icefisher,max_delays_ns,7.5
icefisher,multicycles,5
icefisher,period_ns,7.5
icefisher,power_mw,74.9806
icefisher,setup_slack_ns,0.194306
icefisher,station_pass_at_four,328.5
icefisher,synth_cells,62162
icefisher,timed_endpoints,92023
icefisher,wire_length_um,5.18945e+06
