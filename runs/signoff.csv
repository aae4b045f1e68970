name,figure,value
revelstoke_each,bench_cycles,136821
revelstoke_each,bench_lanes,18
revelstoke_each,bench_window_cycles,14924
revelstoke_each,cell_area_um2,822518
revelstoke_each,core_area_um2,2.32334e+06
revelstoke_each,die_area_um2,2.49672e+06
revelstoke_each,excepted_endpoints,1044
revelstoke_each,exceptions,10
revelstoke_each,hold_slack_ns,0.080012
revelstoke_each,max_delays_ns,8.477
revelstoke_each,period_ns,8.477
revelstoke_each,power_mw,18.273
revelstoke_each,setup_slack_ns,0.813373
revelstoke_each,synth_cells,31520
revelstoke_each,timed_endpoints,49654
revelstoke_each,window_cycles_over_ideal,1.02475
revelstoke_each,wire_length_um,2.48981e+06
