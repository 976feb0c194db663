# ============================================================================
# clock.tcl
# Top timing repair after the clock tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# committed constraints are read again once the tree exists. SDC_FILE is
# unset in this stage, and the flow's written copy has lost the mean-arrival
# reference, hence the path of the source.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
