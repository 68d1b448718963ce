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
mica_ssc_eco1,bench_cycles,43280
mica_ssc_eco1,bench_cycles_per_residual,16
mica_ssc_eco1,bench_gain_apply_samples,3
mica_ssc_eco1,bench_latency_samples,1025
mica_ssc_eco1,cell_area_um2,10843.4
mica_ssc_eco1,core_area_um2,25474.2
mica_ssc_eco1,die_area_um2,26211.3
mica_ssc_eco1,excepted_endpoints,8818
mica_ssc_eco1,exceptions,16
mica_ssc_eco1,hold_slack_ns,0.00489
mica_ssc_eco1,max_delays_ns,10.9546
mica_ssc_eco1,period_ns,0.9546
mica_ssc_eco1,power_mw,116.145
mica_ssc_eco1,setup_slack_ns,0.061117
mica_ssc_eco1,synth_cells,53624
mica_ssc_eco1,timed_endpoints,49319
mica_ssc_eco1,wire_length_um,437424
mica_ssc_eco2,bench_cycles,43280
mica_ssc_eco2,bench_cycles_per_residual,16
mica_ssc_eco2,bench_gain_apply_samples,3
mica_ssc_eco2,bench_latency_samples,1025
mica_ssc_eco2,cell_area_um2,10955.5
mica_ssc_eco2,core_area_um2,25474.2
mica_ssc_eco2,die_area_um2,26211.3
mica_ssc_eco2,excepted_endpoints,8818
mica_ssc_eco2,exceptions,16
mica_ssc_eco2,hold_slack_ns,0.0048
mica_ssc_eco2,max_delays_ns,10.9546
mica_ssc_eco2,period_ns,0.9546
mica_ssc_eco2,power_mw,116.147
mica_ssc_eco2,setup_slack_ns,0.06127
mica_ssc_eco2,synth_cells,53852
mica_ssc_eco2,timed_endpoints,49319
mica_ssc_eco2,wire_length_um,438262
mica_ssc_eco3,bench_cycles,43280
mica_ssc_eco3,bench_cycles_per_residual,16
mica_ssc_eco3,bench_gain_apply_samples,3
mica_ssc_eco3,bench_latency_samples,1025
mica_ssc_eco3,cell_area_um2,10955.5
mica_ssc_eco3,core_area_um2,25474.2
mica_ssc_eco3,die_area_um2,26211.3
mica_ssc_eco3,excepted_endpoints,8824
mica_ssc_eco3,exceptions,16
mica_ssc_eco3,hold_slack_ns,0.0048
mica_ssc_eco3,max_delays_ns,10.9546
mica_ssc_eco3,period_ns,0.9546
mica_ssc_eco3,power_mw,116.149
mica_ssc_eco3,setup_slack_ns,0.061331
mica_ssc_eco3,synth_cells,54201
mica_ssc_eco3,timed_endpoints,49323
mica_ssc_eco3,wire_length_um,438402
mica_ssc_four,bench_cycles,43280
mica_ssc_four,bench_cycles_per_residual,16
mica_ssc_four,bench_gain_apply_samples,3
mica_ssc_four,bench_latency_samples,1025
mica_ssc_four,cell_area_um2,10891.4
mica_ssc_four,core_area_um2,25474.2
mica_ssc_four,die_area_um2,26211.3
mica_ssc_four,excepted_endpoints,8882
mica_ssc_four,exceptions,16
mica_ssc_four,hold_slack_ns,0.004798
mica_ssc_four,max_delays_ns,10.9546
mica_ssc_four,period_ns,0.9546
mica_ssc_four,power_mw,116.295
mica_ssc_four,setup_slack_ns,0.030691
mica_ssc_four,synth_cells,53936
mica_ssc_four,timed_endpoints,49207
mica_ssc_four,wire_length_um,425718
mica_ssc_hs,bench_cycles,43280
mica_ssc_hs,bench_cycles_per_residual,16
mica_ssc_hs,bench_gain_apply_samples,3
mica_ssc_hs,bench_latency_samples,1025
mica_ssc_hs,cell_area_um2,10799.8
mica_ssc_hs,core_area_um2,25474.2
mica_ssc_hs,die_area_um2,26211.3
mica_ssc_hs,excepted_endpoints,8882
mica_ssc_hs,exceptions,16
mica_ssc_hs,hold_slack_ns,0.005395
mica_ssc_hs,max_delays_ns,10.8485
mica_ssc_hs,period_ns,0.8485
mica_ssc_hs,power_mw,129.146
mica_ssc_hs,setup_slack_ns,0.018914
mica_ssc_hs,synth_cells,52897
mica_ssc_hs,timed_endpoints,49207
mica_ssc_hs,wire_length_um,417396
mica_ssc_l3,bench_cycles,43280
mica_ssc_l3,bench_cycles_per_residual,16
mica_ssc_l3,bench_gain_apply_samples,3
mica_ssc_l3,bench_latency_samples,1025
mica_ssc_l3,cell_area_um2,8304.46
mica_ssc_l3,core_area_um2,19851.7
mica_ssc_l3,die_area_um2,20503.1
mica_ssc_l3,excepted_endpoints,6906
mica_ssc_l3,exceptions,16
mica_ssc_l3,hold_slack_ns,0.002744
mica_ssc_l3,max_delays_ns,10.9546
mica_ssc_l3,period_ns,0.9546
mica_ssc_l3,power_mw,89.5812
mica_ssc_l3,setup_slack_ns,0.027319
mica_ssc_l3,synth_cells,41465
mica_ssc_l3,timed_endpoints,38087
mica_ssc_l3,wire_length_um,316880
