# ============================================================================
# pre_place.tcl
# Top set-up before detailed placement
# ============================================================================

# Cells inside the relay station's region join its group before each
# legalization of the placement stage, the repair's own included.
source flow/lib/region_members.tcl
