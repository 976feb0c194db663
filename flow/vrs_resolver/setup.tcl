# ============================================================================
# setup.tcl
# Top-level parasitics for every session
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock trunk along the strip is routed on M7.
set_wire_rc -clock -layer M7
