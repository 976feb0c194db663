# ============================================================================
# pre_route.tcl
# Top set-up before global routing
# ============================================================================

source flow/lib/route_constraints.tcl
source flow/lib/legalize_reach.tcl

# Hold margin of the top's repairs (clock.tcl gives the reason)
set ::env(HOLD_SLACK_MARGIN) 5

# Over a partition the top routes across on M6 alone: the partition blocks
# M1 to M5, M7 runs north to south and M8 and M9 carry the grid. About
# 1,300 nets cross partition 1 from side to side (T10), and global routing
# overflowed on T11's tree database after two congestion rounds, M6 by
# 108,194 and M2 and M4 by about 20,000 each. An M6 reserve of 5% in place
# of 25% left M6 at 123,205. Until the floorplan or the grid gives the
# crossing more room, the top is routed with the overflow left in (five
# congestion rounds), so that detailed routing, the GDS and sign-off show
# every class of violation; runs/routing.rst, section 8, has the figures.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion"
