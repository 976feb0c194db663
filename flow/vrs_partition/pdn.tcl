# ============================================================================
# pdn.tcl
# Partition power grid, supply pins on M5
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, joined by M5 straps that also form the supply pins.
# The straps run over the banks, whose obstructions stop at M4.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Scoreboard banks
# ----------------------------------------------------------------------------

# The banks' horizontal M4 supply bars take vias from the M5 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid banks -layers {M4 M5}
