# ============================================================================
# pre_route.tcl
# Top set-up before global routing
# ============================================================================

source flow/lib/route_constraints.tcl
source flow/lib/legalize_reach.tcl
