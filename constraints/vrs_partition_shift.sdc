# ============================================================================
# vrs_partition_shift.sdc
# Partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input and every clock gate is
# forced open.
set_case_analysis 1 [get_ports scan_en]

# Scan shift runs in test mode, where the top drives rst_n from its pin
# around the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The scoreboard SRAM has a typical view only, so it carries a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
# The top gives every port 3000 ps in shift. A partition port adds up to
# 450 um of buffered wire (225 ps), the top's port buffer (20 ps) and 30 ps
# of skew: 3275 ps, rounded up to 3280.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set data_inputs [get_ports {rst_n bc_* cfg_* rop_wr_ready rop_rt_valid rop_rt_data* scan_in*}]
set_input_delay  {*}$core -max 3280 $data_inputs
set_input_delay  {*}$core -min 0    $data_inputs
set_output_delay {*}$core -max 3280 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
