
# ============================================================================
# platform.tcl
# Upper metal resistance for the power grid
# ============================================================================

# The kit gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). Their capacitance is copied from M7, since no signal is
# routed on these layers.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
