# ============================================================================
# no_reference.sdc
# Functional clocks whose port budgets name no reference register
# ============================================================================

# The flat session counts the port budgets from the top's own registers in
# place of each at_mean_arrival; constraints without one must stop it.
create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_input_delay -clock clk 500 [get_ports quad_valid]
