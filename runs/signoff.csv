name,figure,value
opah_grp,bench_batch_cycles,10321
opah_grp,bench_latency_cycles,240
opah_grp,cell_area_um2,7080.92
opah_grp,core_area_um2,40422.8
opah_grp,die_area_um2,40422.8
opah_grp,excepted_endpoints,338
opah_grp,exceptions,11
opah_grp,hold_slack_ns,0.009636
opah_grp,max_delays_ns,0.9433
opah_grp,multicycles,3
opah_grp,period_ns,0.9433
opah_grp,power_mw,114.004
opah_grp,setup_slack_ns,0.026639
opah_grp,synth_cells,42675
opah_grp,timed_endpoints,40956
opah_grp,wire_length_um,445773
