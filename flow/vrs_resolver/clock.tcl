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

# ----------------------------------------------------------------------------
# Setup, hold, setup
# ----------------------------------------------------------------------------

# Scan shift paths between neighbouring flops need delay cells, as in the
# partition, beyond the default cap of 20% of the cells.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
repair_timing_helper -setup

detailed_placement
check_placement -verbose
