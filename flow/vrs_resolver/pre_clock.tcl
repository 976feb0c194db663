# ============================================================================
# pre_clock.tcl
# Top set-up before the clock tree
# ============================================================================

source flow/lib/clock_gates.tcl

# The tree's trunk and the relay station's gated trees stand in the
# channels (121 cells unplaced at the default reach, run T7).
source flow/lib/legalize_reach.tcl
