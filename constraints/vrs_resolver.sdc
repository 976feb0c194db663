# ============================================================================
# vrs_resolver.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional operation: scan shift is off, so the scan muxes and the clock
# gates' test inputs are held inactive.
set_case_analysis 0 [get_ports scan_en]

# Functional operation: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Bits 16 and 24 of each write word (a slot's x and y) are even by the
# word's definition, so each partition ties them low. Its timing view has no
# arc to these pins, and the constant is stated here instead.
set_case_analysis 0 [get_pins {u_part0/rop_wr_data[16] u_part0/rop_wr_data[24] u_part1/rop_wr_data[16] u_part1/rop_wr_data[24] u_part2/rop_wr_data[16] u_part2/rop_wr_data[24] u_part3/rop_wr_data[16] u_part3/rop_wr_data[24]}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {quad_ready rel_* rop*_wr_valid rop*_wr_data* rop*_rt_ready}]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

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

# Quad input and release, west edge
set quad_inputs [get_ports {quad_valid quad_x* quad_y* quad_rate* quad_tag* quad_export* quad_mask*}]
set_input_delay  {*}$core -max 500 $quad_inputs
set_input_delay  {*}$core -min 0   $quad_inputs
set_output_delay {*}$core -max 500 [get_ports {quad_ready rel_*}]
set_output_delay {*}$core -min 0   [get_ports {quad_ready rel_*}]

# ROP write and retire, south edge
set rop_inputs  [get_ports {rop*_wr_ready rop*_rt_valid rop*_rt_data*}]
set rop_outputs [get_ports {rop*_wr_valid rop*_wr_data* rop*_rt_ready}]
set_input_delay  {*}$core -max 445 $rop_inputs
set_input_delay  {*}$core -min 0   $rop_inputs
set_output_delay {*}$core -max 445 $rop_outputs
set_output_delay {*}$core -min 0   $rop_outputs

# Scan chains of the partitions and the top's core chains, north edge.
# Functional operation does not use them, and they are timed at the quad
# port's budget.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 42} {incr bit} {
    lappend core_scan_inputs  [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core -max 500 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------------
set apb [at_mean_arrival pclk]

# APB, north edge
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# APB scan chain, north edge, timed at the APB budget
set_input_delay  {*}$apb -max 5000 [get_ports {scan_in[42]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[42]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[42]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[42]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through its synchronizer.
# Its paths are bounded to one core period and have no removal check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Removal of an asynchronous reset input is not checked (see above).
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously and released through its synchronizer.
# Its paths get the same bound as rst_n and no removal check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports presetn]
# Removal of an asynchronous reset input is not checked (see above).
set_false_path -hold -from [get_ports presetn]

# clk and pclk are asynchronous. Every crossing enters a two-flop synchronizer
# or is held data qualified by one, so it is bounded to one core period and
# has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Crossing from clk to pclk: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Crossing from pclk to clk, bounded as above.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Crossing from pclk to clk: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
