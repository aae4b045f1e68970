name,figure,value
revelstoke_each,bench_cycles,136821
revelstoke_each,bench_lanes,18
revelstoke_each,bench_window_cycles,14924
revelstoke_each,cell_area_um2,819000
revelstoke_each,core_area_um2,2.32334e+06
revelstoke_each,die_area_um2,2.49672e+06
revelstoke_each,excepted_endpoints,1040
revelstoke_each,exceptions,10
revelstoke_each,hold_slack_ns,0.083389
revelstoke_each,max_delays_ns,8.477
revelstoke_each,period_ns,8.477
revelstoke_each,power_mw,15.2442
revelstoke_each,setup_slack_ns,1.00442
revelstoke_each,synth_cells,31533
revelstoke_each,timed_endpoints,49965
revelstoke_each,window_cycles_over_ideal,1.02475
revelstoke_each,wire_length_um,2.46324e+06
revelstoke_each_compact,bench_cycles,136821
revelstoke_each_compact,bench_lanes,18
revelstoke_each_compact,bench_window_cycles,14924
revelstoke_each_compact,cell_area_um2,819514
revelstoke_each_compact,core_area_um2,1.84352e+06
revelstoke_each_compact,die_area_um2,1.99843e+06
revelstoke_each_compact,die_aspect,3.99966
revelstoke_each_compact,excepted_endpoints,1040
revelstoke_each_compact,exceptions,10
revelstoke_each_compact,hold_slack_ns,0.095332
revelstoke_each_compact,max_delays_ns,8.477
revelstoke_each_compact,period_ns,8.477
revelstoke_each_compact,power_mw,15.1863
revelstoke_each_compact,setup_slack_ns,1.04766
revelstoke_each_compact,synth_cells,31533
revelstoke_each_compact,timed_endpoints,50071
revelstoke_each_compact,window_cycles_over_ideal,1.02475
revelstoke_each_compact,wire_length_um,2.3515e+06
revelstoke_each_compact_x100,bench_cycles,142522
revelstoke_each_compact_x100,bench_lanes,18
revelstoke_each_compact_x100,bench_window_cycles,14924
revelstoke_each_compact_x100,cell_area_um2,819514
revelstoke_each_compact_x100,core_area_um2,1.84352e+06
revelstoke_each_compact_x100,die_area_um2,1.99843e+06
revelstoke_each_compact_x100,die_aspect,3.99966
revelstoke_each_compact_x100,excepted_endpoints,1040
revelstoke_each_compact_x100,exceptions,10
revelstoke_each_compact_x100,hold_slack_ns,0.095332
revelstoke_each_compact_x100,max_delays_ns,8.138
revelstoke_each_compact_x100,period_ns,8.138
revelstoke_each_compact_x100,power_mw,15.324
revelstoke_each_compact_x100,setup_slack_ns,0.708659
revelstoke_each_compact_x100,synth_cells,31533
revelstoke_each_compact_x100,timed_endpoints,50071
revelstoke_each_compact_x100,window_cycles_over_ideal,1.02475
revelstoke_each_compact_x100,wire_length_um,2.3515e+06
