name,figure,value
revelstoke_each,bench_cycles,136821
revelstoke_each,bench_lanes,18
revelstoke_each,bench_window_cycles,14924
revelstoke_each,cell_area_um2,822584
revelstoke_each,core_area_um2,2.32334e+06
revelstoke_each,die_area_um2,2.49672e+06
revelstoke_each,excepted_endpoints,1052
revelstoke_each,exceptions,10
revelstoke_each,hold_slack_ns,0.081367
revelstoke_each,max_delays_ns,8.477
revelstoke_each,period_ns,8.477
revelstoke_each,power_mw,15.0922
revelstoke_each,setup_slack_ns,1.00989
revelstoke_each,synth_cells,31400
revelstoke_each,timed_endpoints,49860
revelstoke_each,window_cycles_over_ideal,1.02475
revelstoke_each,wire_length_um,2.53342e+06
