# ============================================================================
# pre_clock.tcl
# Top set-up before the clock tree
# ============================================================================

# The tree's trunk and the relay station's gated trees stand in the
# channels, where the default legalization reach finds no site. The file
# records every cell's master and location as legal, and it is read before
# the clock gates are resized so that a resized gate counts as changed and
# is legalized. A gate resized before the file is read is held where it
# stands and overlaps a held neighbour (DPL-0033).
source flow/lib/legalize_reach.tcl

source flow/lib/clock_gates.tcl

# A copy of a clock gate for each region that its registers stand in
# (flow/vrs_resolver/clock_gate_split.tcl); the copies are new cells, so the
# tree stage's legalization places them.
source flow/vrs_resolver/clock_gate_split.tcl

# A root of its own for the relay station's ungated registers
# (flow/vrs_resolver/region_clock.tcl), also a new cell
source flow/vrs_resolver/region_clock.tcl

