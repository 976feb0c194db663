# ============================================================================
# vrs_resolver_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input and every clock gate is
# forced open.
set_case_analysis 1 [get_ports scan_en]

# Scan shift runs in test mode, where rst_n and presetn reach the registers
# around their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Bits 16 and 24 of each write word (a slot's x and y) are even by the
# word's definition, so each partition ties them low. Its timing view has no
# arc to these pins, and the constant is stated here instead.
set_case_analysis 0 [get_pins {u_part0/rop_wr_data[16] u_part0/rop_wr_data[24] u_part1/rop_wr_data[16] u_part1/rop_wr_data[24] u_part2/rop_wr_data[16] u_part2/rop_wr_data[24] u_part3/rop_wr_data[16] u_part3/rop_wr_data[24]}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The completion table SRAM has a typical view only, so it carries a 10%
# derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

# In shift the tester drives the resets like every other input, on the scan
# clocks with the 3 ns shift budget (specification, sections 8.3 and 12); test
# mode passes them around their synchronizers. rst_n reaches quad_ready and
# rel_valid with no register between, which an asynchronous bound of
# 1,111 ps could not hold against the outputs' 3,000 ps (run T13, -2.3 ns).
set core_inputs [get_ports {rst_n quad_valid quad_x* quad_y* quad_rate* quad_tag* quad_export* quad_mask* rop*_wr_ready rop*_rt_valid rop*_rt_data*}]
set core_outputs [get_ports {quad_ready rel_* rop*_wr_valid rop*_wr_data* rop*_rt_ready}]
for {set bit 0} {$bit < 42} {incr bit} {
    lappend core_inputs  [get_ports "scan_in\[$bit\]"]
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------------
set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[42]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[42]}]
set_input_delay  {*}$apb -max 3000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------
# clk and pclk stay asynchronous in shift. The synchronizers are not on a
# chain and still capture, so every crossing keeps the functional bound and
# has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Crossing from clk to pclk: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Crossing from pclk to clk, bounded as above.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Crossing from pclk to clk: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
