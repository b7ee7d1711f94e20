name,figure,value
sort_slice,bench_batch_cycles,816
sort_slice,cell_area_um2,6989.43
sort_slice,core_area_um2,36956.2
sort_slice,die_area_um2,38635.8
sort_slice,excepted_endpoints,452
sort_slice,exceptions,16
sort_slice,hold_slack_ns,-0.031475
sort_slice,max_delays_ns,11.25
sort_slice,period_ns,1.25
sort_slice,power_mw,67.5037
sort_slice,setup_slack_ns,0.028776
sort_slice,synth_cells,39862
sort_slice,timed_endpoints,37640
sort_slice,wire_length_um,420953
