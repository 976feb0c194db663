# ============================================================================
# late_partition.sdc
# Functional constraints with u_part2's clock 100 ps late
# ============================================================================

source constraints/vrs_resolver.sdc

# A propagated clock ignores set_clock_latency on its pins, so the clock
# cells and nets inside u_part2 are derated instead. At SS the factors add
# 101 ps to the late and 100 ps to the early arrival at its registers.
set_timing_derate -clock -late  1.49 [get_cells u_part2/*]
set_timing_derate -clock -late  1.49 [get_nets u_part2/*]
set_timing_derate -clock -early 1.41 [get_cells u_part2/*]
set_timing_derate -clock -early 1.41 [get_nets u_part2/*]
