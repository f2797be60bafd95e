name,figure,value
corr_partition,bench_correlations_per_cycle,256
corr_partition,bench_cycles,86496
corr_partition,cell_area_um2,6125.5
corr_partition,core_area_um2,17052.6
corr_partition,die_area_um2,17658.4
corr_partition,excepted_endpoints,0
corr_partition,exceptions,2
corr_partition,hold_slack_ns,0.006923
corr_partition,period_ns,0.941
corr_partition,power_mw,88.3136
corr_partition,setup_slack_ns,0.025504
corr_partition,synth_cells,40677
corr_partition,timed_endpoints,30266
corr_partition,wire_length_um,266857
ndola_corr,bench_correlations_per_cycle,256
ndola_corr,bench_cycles,86496
ndola_corr,cell_area_um2,7539
ndola_corr,core_area_um2,190386
ndola_corr,die_area_um2,192382
ndola_corr,excepted_endpoints,572
ndola_corr,exceptions,9
ndola_corr,hold_slack_ns,0.000132
ndola_corr,max_delays_ns,0.941
ndola_corr,period_ns,0.941
ndola_corr,power_mw,715.783
ndola_corr,setup_slack_ns,0.006322
ndola_corr,synth_cells,37204
ndola_corr,timed_endpoints,44622
ndola_corr,wire_length_um,522474
