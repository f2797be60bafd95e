name,figure,value
corr_partition,bench_correlations_per_cycle,256
corr_partition,bench_cycles,86496
corr_partition,cell_area_um2,6499.18
corr_partition,core_area_um2,17052.6
corr_partition,die_area_um2,17658.4
corr_partition,excepted_endpoints,0
corr_partition,exceptions,2
corr_partition,hold_slack_ns,0.001235
corr_partition,period_ns,0.941
corr_partition,power_mw,88.5616
corr_partition,setup_slack_ns,0.008884
corr_partition,synth_cells,40677
corr_partition,timed_endpoints,30266
corr_partition,wire_length_um,396676
