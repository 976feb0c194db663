# ============================================================================
# pre_route.tcl
# Top set-up before global routing
# ============================================================================

source flow/lib/route_constraints.tcl
source flow/lib/legalize_reach.tcl

# Hold margin of the top's repairs (clock.tcl gives the reason)
set ::env(HOLD_SLACK_MARGIN) 5
