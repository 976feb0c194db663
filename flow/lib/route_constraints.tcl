# ============================================================================
# route_constraints.tcl
# Committed constraints against the built tree
# ============================================================================

# The flow's written copy of the constraints has lost the mean-arrival
# reference of the port budgets, so global routing reads the committed ones.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).sdc
