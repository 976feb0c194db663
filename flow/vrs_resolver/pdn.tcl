# ============================================================================
# pdn.tcl
# Top power grid on M8 and M9, joined to the partitions
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 and M5 straps in the top region and the channels, as in
# the partition, under an M8 and M9 mesh over the whole strip. The M5
# straps stop at the partitions, whose views obstruct M1 to M5.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via arrays from pdngen break the spacing rules above M6 unless the cut
# pitch is given (V6 needs 0.078, V8 0.114).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------

# The partitions' supply pins are their M5 straps, reached from M8. The core
# grid's rails run up to their east and west edges, where the rows end too.
# Over a partition the top crosses from side to side on M6 alone. A full
# stack from an M5 strap to a 1.6 um M8 strap puts a 1.6 um M6 pad on every
# strap crossing, 2.16 um apart along each M8 strap, which took 15.4 um of
# the partition's 96.1 um height away from horizontal routing; T12's
# detailed routing left its M6 and V6 markers over partition 1 in bands at
# those straps. Six rows of cuts (about 0.47 um) leave that room free.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vrs_partition \
  -halo {0.0 1.0 0.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# The SRAMs' M4 supply bars take vias from the M5 straps above.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
