# ============================================================================
# pre_route.tcl
# Top set-up before global routing
# ============================================================================

source flow/lib/route_constraints.tcl
source flow/lib/legalize_reach.tcl

# Hold margin of the top's repairs (clock.tcl gives the reason)
set ::env(HOLD_SLACK_MARGIN) 5

# Over a partition the top routes across on M6 alone: the partition blocks
# M1 to M5, M7 runs north to south and M8 and M9 carry the grid. In T10,
# 1,289 nets crossed partition 1 from side to side, against about 1,126 M6
# tracks over it after the stock 25% reserve (1,502 at 64 nm in 96.1 um).
# The straight runs over a partition need no room for vias or pins, so the
# reserve there is 5%; elsewhere it stays at the platform's 25%.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "vrs_partition" } {
    continue
  }
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
       [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
    -layer M6 -adjustment 0.05
}
