# ============================================================================
# place_legal_repair.tcl
# Setup repair on the legalized placement
# ============================================================================

# Legalization moves the repair buffers that landed over partitions or SRAMs
# into the channels, so the long wires are repaired once more in place.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
utl::info FLW 930 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
