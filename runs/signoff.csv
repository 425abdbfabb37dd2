name,figure,value
opah_grp,bench_batch_cycles,10321
opah_grp,bench_latency_cycles,240
opah_grp,cell_area_um2,7065.37
opah_grp,core_area_um2,40422.8
opah_grp,die_area_um2,40422.8
opah_grp,excepted_endpoints,332
opah_grp,exceptions,11
opah_grp,hold_slack_ns,0.009372
opah_grp,max_delays_ns,0.9433
opah_grp,multicycles,3
opah_grp,period_ns,0.9433
opah_grp,power_mw,114.157
opah_grp,setup_slack_ns,0.023881
opah_grp,synth_cells,42496
opah_grp,timed_endpoints,40950
opah_grp,wire_length_um,444998
opah_grp_reduced,bench_batch_cycles,10321
opah_grp_reduced,bench_latency_cycles,240
opah_grp_reduced,cell_area_um2,7070
opah_grp_reduced,core_area_um2,38809.4
opah_grp_reduced,die_area_um2,38809.4
opah_grp_reduced,excepted_endpoints,332
opah_grp_reduced,exceptions,11
opah_grp_reduced,hold_slack_ns,0.003904
opah_grp_reduced,max_delays_ns,0.9433
opah_grp_reduced,multicycles,3
opah_grp_reduced,period_ns,0.9433
opah_grp_reduced,power_mw,114.032
opah_grp_reduced,setup_slack_ns,0.023464
opah_grp_reduced,synth_cells,42496
opah_grp_reduced,timed_endpoints,40950
opah_grp_reduced,wire_length_um,438409
