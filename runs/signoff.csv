name,figure,value
psr,bench_cmdb_latency_cycles,2
psr,bench_read_latency_max_cycles,5
psr,bench_restore_beats_per_kcycle,1000
psr,bench_save_beats_per_kcycle,1000
psr,cell_area_um2,9438.39
psr,core_area_um2,44557.1
psr,die_area_um2,44808.4
psr,excepted_endpoints,2490
psr,exceptions,12
psr,hold_slack_ns,0.010192
psr,max_delays_ns,13.889
psr,period_ns,0.889
psr,power_mw,111.601
psr,setup_slack_ns,0.02906
psr,synth_cells,43020
psr,timed_endpoints,60624
psr,wire_length_um,783778
