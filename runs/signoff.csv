name,figure,value
shr_tile,bench_groups_per_kcycle,1000.0
shr_tile,bench_max_ray_latency_cycles,13.0
shr_tile,cell_area_um2,3214.04436
shr_tile,core_area_um2,5593.5441
shr_tile,die_area_um2,5921.3025
shr_tile,excepted_endpoints,0
shr_tile,exceptions,1
shr_tile,hold_slack_ns,0.007484
shr_tile,period_ns,0.943
shr_tile,power_mw,11.418550905581766
shr_tile,setup_slack_ns,0.028541
shr_tile,synth_cells,20541
shr_tile,timed_endpoints,13503
shr_tile,wire_length_um,130339.561
