# ============================================================================
# legalize_reach.tcl
# Wider legalization reach for stock stages
# ============================================================================

# The stock clock tree and global route stages legalize with
# detailed_placement's default reach of 500 sites and 100 rows. Beside the
# partitions the channels offer no other site within that reach, so these
# stages legalize with the reach that the top's placement uses.
if { [info commands detailed_placement_stock] eq "" } {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement { args } {
    detailed_placement_stock -max_displacement {1000 200} {*}$args
  }
}
