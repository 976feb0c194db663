name,figure,value
vrs_partition,bench_first_write_cycles,7
vrs_partition,bench_forward_cycles,1
vrs_partition,bench_px_per_cycle,16
vrs_partition,cell_area_um2,1864.61
vrs_partition,core_area_um2,8544.35
vrs_partition,die_area_um2,8844.58
vrs_partition,excepted_endpoints,0
vrs_partition,exceptions,4
vrs_partition,hold_slack_ns,0.004387
vrs_partition,period_ns,1.111
vrs_partition,power_mw,20.7532
vrs_partition,setup_slack_ns,0.012203
vrs_partition,synth_cells,8566
vrs_partition,timed_endpoints,13310
vrs_partition,wire_length_um,135014
vrs_resolver,bench_first_write_cycles,7
vrs_resolver,bench_forward_cycles,1
vrs_resolver,bench_px_per_cycle,16
vrs_resolver,cell_area_um2,3825.14
vrs_resolver,core_area_um2,48763.1
vrs_resolver,die_area_um2,50000
vrs_resolver,excepted_endpoints,310
vrs_resolver,exceptions,18
vrs_resolver,hold_slack_ns,0.003456
vrs_resolver,max_delays_ns,1.111
vrs_resolver,period_ns,1.111
vrs_resolver,power_mw,94.0006
vrs_resolver,setup_slack_ns,0.017341
vrs_resolver,synth_cells,20298
vrs_resolver,timed_endpoints,20046
vrs_resolver,wire_length_um,506017
