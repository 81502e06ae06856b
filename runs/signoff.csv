name,figure,value
wae_slice,bench_cycles,4896
wae_slice,bench_lines_per_kcycle,1999
wae_slice,bench_read_check_cycles,6
wae_slice,bench_window_end_ns,4877
wae_slice,bench_window_start_ns,877
wae_slice,cell_area_um2,3927.17
wae_slice,core_area_um2,12685.9
wae_slice,die_area_um2,13741.5
wae_slice,excepted_endpoints,8
wae_slice,exceptions,6
wae_slice,hold_slack_ns,0.010925
wae_slice,max_delays_ns,0.35
wae_slice,period_ns,1
wae_slice,power_mw,38.3242
wae_slice,setup_slack_ns,0.020699
wae_slice,synth_cells,16653
wae_slice,timed_endpoints,26034
wae_slice,wire_length_um,200140
wae_top,bench_cycles,4896
wae_top,bench_lines_per_kcycle,1999
wae_top,bench_read_check_cycles,6
wae_top,bench_window_end_ns,4877
wae_top,bench_window_start_ns,877
wae_top,cell_area_um2,13474.5
wae_top,core_area_um2,171594
wae_top,die_area_um2,173392
wae_top,excepted_endpoints,12
wae_top,exceptions,8
wae_top,hold_slack_ns,0.007116
wae_top,max_delays_ns,1
wae_top,period_ns,10
wae_top,power_mw,365.716
wae_top,setup_slack_ns,0.02524
wae_top,synth_cells,43259
wae_top,timed_endpoints,73621
wae_top,wire_length_um,1.4942e+06
