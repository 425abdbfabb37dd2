name,figure,value
opah_grp,bench_batch_cycles,10321
opah_grp,bench_latency_cycles,240
opah_grp,cell_area_um2,7033.13
opah_grp,core_area_um2,40422.8
opah_grp,die_area_um2,40422.8
opah_grp,excepted_endpoints,342
opah_grp,exceptions,11
opah_grp,hold_slack_ns,0.008931
opah_grp,max_delays_ns,0.9433
opah_grp,multicycles,3
opah_grp,period_ns,0.9433
opah_grp,power_mw,113.916
opah_grp,setup_slack_ns,0.018417
opah_grp,synth_cells,42486
opah_grp,timed_endpoints,40989
opah_grp,wire_length_um,446711
opah_grp_eco,bench_batch_cycles,10321
opah_grp_eco,bench_latency_cycles,240
opah_grp_eco,cell_area_um2,7030.87
opah_grp_eco,core_area_um2,40422.8
opah_grp_eco,die_area_um2,40422.8
opah_grp_eco,excepted_endpoints,345
opah_grp_eco,exceptions,12
opah_grp_eco,hold_slack_ns,0.000209
opah_grp_eco,max_delays_ns,0.9433
opah_grp_eco,multicycles,3
opah_grp_eco,period_ns,0.9433
opah_grp_eco,power_mw,113.935
opah_grp_eco,setup_slack_ns,0.017804
opah_grp_eco,synth_cells,42588
opah_grp_eco,timed_endpoints,40993
opah_grp_eco,wire_length_um,444828
opah_grp_fast,bench_batch_cycles,10321
opah_grp_fast,bench_latency_cycles,240
opah_grp_fast,cell_area_um2,7131.28
opah_grp_fast,core_area_um2,40422.8
opah_grp_fast,die_area_um2,40422.8
opah_grp_fast,excepted_endpoints,345
opah_grp_fast,exceptions,12
opah_grp_fast,hold_slack_ns,0.006541
opah_grp_fast,max_delays_ns,0.8928
opah_grp_fast,multicycles,3
opah_grp_fast,period_ns,0.8928
opah_grp_fast,power_mw,119.142
opah_grp_fast,setup_slack_ns,0.021756
opah_grp_fast,synth_cells,43288
opah_grp_fast,timed_endpoints,40993
opah_grp_fast,wire_length_um,455272
opah_grp_fast_reduced,bench_batch_cycles,10321
opah_grp_fast_reduced,bench_latency_cycles,240
opah_grp_fast_reduced,cell_area_um2,7156.37
opah_grp_fast_reduced,core_area_um2,38809.4
opah_grp_fast_reduced,die_area_um2,38809.4
opah_grp_fast_reduced,excepted_endpoints,345
opah_grp_fast_reduced,exceptions,12
opah_grp_fast_reduced,hold_slack_ns,0.003682
opah_grp_fast_reduced,max_delays_ns,0.8928
opah_grp_fast_reduced,multicycles,3
opah_grp_fast_reduced,period_ns,0.8928
opah_grp_fast_reduced,power_mw,119.054
opah_grp_fast_reduced,setup_slack_ns,0.024276
opah_grp_fast_reduced,synth_cells,48530
opah_grp_fast_reduced,timed_endpoints,40993
opah_grp_fast_reduced,wire_length_um,445420
opah_grp_lp_reduced,bench_batch_cycles,10321
opah_grp_lp_reduced,bench_latency_cycles,240
opah_grp_lp_reduced,cell_area_um2,6902.87
opah_grp_lp_reduced,core_area_um2,38809.4
opah_grp_lp_reduced,die_area_um2,38809.4
opah_grp_lp_reduced,excepted_endpoints,345
opah_grp_lp_reduced,exceptions,12
opah_grp_lp_reduced,hold_slack_ns,0.007207
opah_grp_lp_reduced,max_delays_ns,0.9433
opah_grp_lp_reduced,multicycles,3
opah_grp_lp_reduced,period_ns,0.9433
opah_grp_lp_reduced,power_mw,56.6673
opah_grp_lp_reduced,setup_slack_ns,0.024642
opah_grp_lp_reduced,synth_cells,39455
opah_grp_lp_reduced,timed_endpoints,41095
opah_grp_lp_reduced,wire_length_um,429024
opah_grp_lp_reduced_a0,bench_batch_cycles,10321
opah_grp_lp_reduced_a0,bench_latency_cycles,240
opah_grp_lp_reduced_a0,cell_area_um2,7073.11
opah_grp_lp_reduced_a0,core_area_um2,38809.4
opah_grp_lp_reduced_a0,die_area_um2,38809.4
opah_grp_lp_reduced_a0,excepted_endpoints,345
opah_grp_lp_reduced_a0,exceptions,12
opah_grp_lp_reduced_a0,hold_slack_ns,0.007061
opah_grp_lp_reduced_a0,max_delays_ns,0.9433
opah_grp_lp_reduced_a0,multicycles,3
opah_grp_lp_reduced_a0,period_ns,0.9433
opah_grp_lp_reduced_a0,power_mw,57.2119
opah_grp_lp_reduced_a0,setup_slack_ns,0.020795
opah_grp_lp_reduced_a0,synth_cells,39502
opah_grp_lp_reduced_a0,timed_endpoints,41095
opah_grp_lp_reduced_a0,wire_length_um,440372
opah_grp_reduced,bench_batch_cycles,10321
opah_grp_reduced,bench_latency_cycles,240
opah_grp_reduced,cell_area_um2,7072.03
opah_grp_reduced,core_area_um2,38809.4
opah_grp_reduced,die_area_um2,38809.4
opah_grp_reduced,excepted_endpoints,342
opah_grp_reduced,exceptions,11
opah_grp_reduced,hold_slack_ns,0.009281
opah_grp_reduced,max_delays_ns,0.9433
opah_grp_reduced,multicycles,3
opah_grp_reduced,period_ns,0.9433
opah_grp_reduced,power_mw,113.959
opah_grp_reduced,setup_slack_ns,0.027668
opah_grp_reduced,synth_cells,42486
opah_grp_reduced,timed_endpoints,40989
opah_grp_reduced,wire_length_um,438962
opah_grp_reduced_eco,bench_batch_cycles,10321
opah_grp_reduced_eco,bench_latency_cycles,240
opah_grp_reduced_eco,cell_area_um2,7050.73
opah_grp_reduced_eco,core_area_um2,38809.4
opah_grp_reduced_eco,die_area_um2,38809.4
opah_grp_reduced_eco,excepted_endpoints,345
opah_grp_reduced_eco,exceptions,12
opah_grp_reduced_eco,hold_slack_ns,0.008906
opah_grp_reduced_eco,max_delays_ns,0.9433
opah_grp_reduced_eco,multicycles,3
opah_grp_reduced_eco,period_ns,0.9433
opah_grp_reduced_eco,power_mw,113.963
opah_grp_reduced_eco,setup_slack_ns,0.03232
opah_grp_reduced_eco,synth_cells,42588
opah_grp_reduced_eco,timed_endpoints,40993
opah_grp_reduced_eco,wire_length_um,447786
