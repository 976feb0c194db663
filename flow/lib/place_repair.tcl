# ============================================================================
# place_repair.tcl
# Setup repair after repair_design, before legalization
# ============================================================================

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Cells added by the placer and the repairs get their supplies here, since
# ORFS connects them only in its final report.
global_connect
