name,figure,value
revelstoke_each,bench_cycles,138645
revelstoke_each,bench_lanes,18
revelstoke_each,bench_window_cycles,14924
revelstoke_each,cell_area_um2,824298
revelstoke_each,core_area_um2,2.3211e+06
revelstoke_each,die_area_um2,2.4916e+06
revelstoke_each,excepted_endpoints,992
revelstoke_each,exceptions,10
revelstoke_each,hold_slack_ns,0.098917
revelstoke_each,max_delays_ns,8.477
revelstoke_each,period_ns,8.477
revelstoke_each,power_mw,17.8367
revelstoke_each,setup_slack_ns,0.905733
revelstoke_each,synth_cells,31726
revelstoke_each,timed_endpoints,49489
revelstoke_each,window_cycles_over_ideal,1.02475
revelstoke_each,wire_length_um,2.47282e+06
