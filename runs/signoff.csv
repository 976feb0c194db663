name,figure,value
vrs_partition,bench_first_write_cycles,7
vrs_partition,bench_forward_cycles,1
vrs_partition,bench_px_per_cycle,16
vrs_partition,cell_area_um2,2209.82
vrs_partition,core_area_um2,8544.35
vrs_partition,die_area_um2,8844.58
vrs_partition,excepted_endpoints,0
vrs_partition,exceptions,4
vrs_partition,hold_slack_ns,0.013502
vrs_partition,period_ns,1.111
vrs_partition,power_mw,21.1559
vrs_partition,setup_slack_ns,0.012365
vrs_partition,synth_cells,8566
vrs_partition,timed_endpoints,13310
vrs_partition,wire_length_um,107405
