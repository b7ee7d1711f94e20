name,figure,value
sort_slice,bench_batch_cycles,816
sort_slice,cell_area_um2,8307.35
sort_slice,core_area_um2,39489.6
sort_slice,die_area_um2,41225.2
sort_slice,excepted_endpoints,691
sort_slice,exceptions,16
sort_slice,hold_slack_ns,0.004861
sort_slice,max_delays_ns,17.5
sort_slice,period_ns,1.25
sort_slice,power_mw,68.9018
sort_slice,setup_slack_ns,0.015798
sort_slice,synth_cells,48068
sort_slice,timed_endpoints,53280
sort_slice,wire_length_um,467141
sort_slice_eco,bench_batch_cycles,816
sort_slice_eco,cell_area_um2,8304.13
sort_slice_eco,core_area_um2,39489.6
sort_slice_eco,die_area_um2,41225.2
sort_slice_eco,excepted_endpoints,695
sort_slice_eco,exceptions,16
sort_slice_eco,hold_slack_ns,0.003779
sort_slice_eco,max_delays_ns,17.5
sort_slice_eco,period_ns,1.25
sort_slice_eco,power_mw,68.8944
sort_slice_eco,setup_slack_ns,0.015798
sort_slice_eco,synth_cells,48152
sort_slice_eco,timed_endpoints,53250
sort_slice_eco,wire_length_um,467219
sort_slice_power,bench_batch_cycles,816
sort_slice_power,cell_area_um2,8308.5
sort_slice_power,core_area_um2,39489.6
sort_slice_power,die_area_um2,41225.2
sort_slice_power,excepted_endpoints,695
sort_slice_power,exceptions,16
sort_slice_power,hold_slack_ns,0.003209
sort_slice_power,max_delays_ns,17.5
sort_slice_power,period_ns,1.25
sort_slice_power,power_mw,58.4697
sort_slice_power,setup_slack_ns,0.015799
sort_slice_power,synth_cells,48162
sort_slice_power,timed_endpoints,53280
sort_slice_power,wire_length_um,467476
sort_slice_reset,bench_batch_cycles,816
sort_slice_reset,cell_area_um2,8309.04
sort_slice_reset,core_area_um2,39489.6
sort_slice_reset,die_area_um2,41225.2
sort_slice_reset,excepted_endpoints,695
sort_slice_reset,exceptions,16
sort_slice_reset,hold_slack_ns,0.003213
sort_slice_reset,max_delays_ns,17.5
sort_slice_reset,period_ns,1.25
sort_slice_reset,power_mw,58.4702
sort_slice_reset,setup_slack_ns,0.015777
sort_slice_reset,synth_cells,48333
sort_slice_reset,timed_endpoints,53280
sort_slice_reset,wire_length_um,467710
