name,figure,value
mica_ssc,bench_cycles,43280
mica_ssc,bench_cycles_per_residual,16
mica_ssc,bench_gain_apply_samples,3
mica_ssc,bench_latency_samples,1025
mica_ssc,cell_area_um2,10775.2
mica_ssc,core_area_um2,25474.2
mica_ssc,die_area_um2,26211.3
mica_ssc,excepted_endpoints,8714
mica_ssc,exceptions,16
mica_ssc,hold_slack_ns,0.00494
mica_ssc,max_delays_ns,10.9546
mica_ssc,period_ns,0.9546
mica_ssc,power_mw,115.999
mica_ssc,setup_slack_ns,0.062176
mica_ssc,synth_cells,53722
mica_ssc,timed_endpoints,49111
mica_ssc,wire_length_um,432454
