name,figure,value
mgt_slice,bench_copies_per_cycle,7.953
mgt_slice,bench_first_copy_cycles,12
mgt_slice,bench_slice_copies_per_cycle,4
mgt_slice,bench_steady_end_ns,5050.5
mgt_slice,bench_steady_start_ns,1050.5
mgt_slice,cell_area_um2,3366.14
mgt_slice,core_area_um2,10640.9
mgt_slice,die_area_um2,11093
mgt_slice,excepted_endpoints,8
mgt_slice,exceptions,4
mgt_slice,hold_slack_ns,0.005921
mgt_slice,max_delays_ns,12
mgt_slice,period_ns,1
mgt_slice,power_mw,26.177
mgt_slice,setup_slack_ns,0.008875
mgt_slice,synth_cells,19184
mgt_slice,timed_endpoints,22737
mgt_slice,wire_length_um,157863
mgt_top,bench_copies_per_cycle,7.953
mgt_top,bench_first_copy_cycles,12
mgt_top,bench_slice_copies_per_cycle,4
mgt_top,bench_steady_end_ns,5050.5
mgt_top,bench_steady_start_ns,1050.5
mgt_top,cell_area_um2,6350.19
mgt_top,core_area_um2,145431
mgt_top,die_area_um2,147652
mgt_top,excepted_endpoints,956
mgt_top,exceptions,12
mgt_top,hold_slack_ns,0.001919
mgt_top,max_delays_ns,19
mgt_top,period_ns,1
mgt_top,power_mw,222.632
mgt_top,setup_slack_ns,0
mgt_top,synth_cells,25180
mgt_top,timed_endpoints,41596
mgt_top,wire_length_um,652668
