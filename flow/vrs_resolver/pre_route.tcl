# ============================================================================
# pre_route.tcl
# Top set-up before the stock global route stage
# ============================================================================

# The top now takes its own global route stage (global_route.tcl), which
# makes no repair; this hook serves the stock stage, should the top return
# to it once global routing has room.

source flow/lib/route_constraints.tcl
source flow/lib/legalize_reach.tcl

# Hold margin of the top's repairs (clock.tcl gives the reason)
set ::env(HOLD_SLACK_MARGIN) 5
