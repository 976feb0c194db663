# ============================================================================
# setup.tcl
# Partition parasitics for every session
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 19.
set_wire_rc -clock -layer M5
