# ============================================================================
# global_route.tcl
# Global routing of the top with its overflow left in
# ============================================================================

# The stock stage stops on the top's overflow over the partitions at its
# closing incremental route (GRT-0116 and EST-0005, run T12), so the top
# takes this stage instead: the tree's database, the committed constraints,
# the stock layer reserve, five congestion rounds with the overflow kept,
# the guides for detailed routing, and no repair. Over a partition the top
# crosses on M6 alone (the partition blocks M1 to M5, M7 runs north to
# south, M8 and M9 carry the grid), and about 1,300 nets cross partition 1;
# runs/routing.rst, section 8, gives the overflow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/lib/route_constraints.tcl
set_propagated_clock [all_clocks]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
