# ============================================================================
# setup.tcl
# Top-level parasitics for every session
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Global routing puts the top's clock nets on M4 to M7
# (flow/vrs_resolver/global_route.tcl), so the tree is estimated on M5,
# whose 19.3 ohm/um lies between M4's and M7's. Estimated on M7 with the
# clock nets free to take M2 and M3, a leaf net of u_input's head clock
# read 44 ps of wire delay at FF after the tree and 126 ps at global route,
# and hold missed by 85 ps there (run T13).
set_wire_rc -clock -layer M5
