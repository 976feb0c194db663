# ============================================================================
# clock.tcl
# Partition timing repair after the clock tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree exists. SDC_FILE is unset in
# this stage, hence the name of the level's own copy.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
