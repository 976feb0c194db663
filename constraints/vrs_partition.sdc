# ============================================================================
# vrs_partition.sdc
# Partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional operation: scan shift is off, so the scan muxes and the clock
# gates' test inputs are held inactive.
set_case_analysis 0 [get_ports scan_en]

# Functional operation: the reset bypass of test mode is off.
set_case_analysis 0 [get_ports test_mode]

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
# Each budget is the part of the period spent outside the partition, at SS
# with derates: 95 ps clock to output and 20 ps setup of a top register,
# 50 ps per 100 um of buffered M6/M7 wire (42 ps in a placed trial, plus
# 20% for detours), 20 ps for a port buffer and 30 ps of skew between the
# partition's registers and the top's. Sums are rounded up to 10 ps.
#
#   ports         far end at the top                 wire    budget (ps)
#   bc_*, cfg_*   broadcast, relay or control reg    450 um  95 + 225 + 30            = 350
#   rst_n         reset synchronizer, test mux 30    500 um  95 + 30 + 250 + 30       = 405
#   credit_out    credit counter, 100 of logic       450 um  225 + 100 + 20 + 30      = 375
#   cpl_*, ev_*   input register                     450 um  225 + 20 + 30            = 275
#   rop_*         ropN_* port, 445 beyond it          10 um  445 + 5 + 20 + 30        = 500
#   scan_*        scan port, 500 beyond it           450 um  500 + 225 + 20 + 30      = 775
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Broadcast and control in, north edge
set_input_delay  {*}$core -max 350 [get_ports {bc_* cfg_*}]
set_input_delay  {*}$core -min 0   [get_ports {bc_* cfg_*}]

# Synchronized core reset, from the synchronizer in the top region to the
# partition's reset register
set_input_delay  {*}$core -max 410 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# Credit return into the sender's counter
set_output_delay {*}$core -max 380 [get_ports credit_out]
set_output_delay {*}$core -min 0   [get_ports credit_out]

# Completions and events, registered on arrival at the top
set_output_delay {*}$core -max 280 [get_ports {cpl_* ev_*}]
set_output_delay {*}$core -min 0   [get_ports {cpl_* ev_*}]

# ROP write and retire, south edge
set rop_inputs  [get_ports {rop_wr_ready rop_rt_valid rop_rt_data*}]
set rop_outputs [get_ports {rop_wr_valid rop_wr_data* rop_rt_ready}]
set_input_delay  {*}$core -max 500 $rop_inputs
set_input_delay  {*}$core -min 0   $rop_inputs
set_output_delay {*}$core -max 500 $rop_outputs
set_output_delay {*}$core -min 0   $rop_outputs

# Scan chains, north edge
set_input_delay  {*}$core -max 780 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 780 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
