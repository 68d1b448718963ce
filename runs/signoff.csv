name,figure,value
mica_ssc,bench_cycles,43280
mica_ssc,bench_cycles_per_residual,16
mica_ssc,bench_gain_apply_samples,3
mica_ssc,bench_latency_samples,1025
mica_ssc,cell_area_um2,11750.4
mica_ssc,core_area_um2,26832.6
mica_ssc,die_area_um2,27589
mica_ssc,excepted_endpoints,8712
mica_ssc,exceptions,16
mica_ssc,hold_slack_ns,0.009505
mica_ssc,max_delays_ns,10.9546
mica_ssc,period_ns,0.9546
mica_ssc,power_mw,119.213
mica_ssc,setup_slack_ns,0.028526
mica_ssc,synth_cells,53722
mica_ssc,timed_endpoints,49109
mica_ssc,wire_length_um,434820
