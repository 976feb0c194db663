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
# M8 and M9 carry no signal, and at 0.4 ohm a square they set most of the
# drop: with one 1.6 um strap of each rail every 20 um, the sign-off command
# read 2.64% (VDD) and 5.80% (VSS) at partition 3's centre, midway between
# the two rows of feed points, with full stacks to the partitions (run T12),
# and 3.53% and 6.37% with six rows of cuts (run T13), against 1.6%. The
# straps are now as wide as the layers allow (2.0 um), each rail has an M8
# strap every 10 um, so that the stacks to the partitions' M5 straps stand
# twice as often, and an M9 strap every 5 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via arrays from pdngen break the spacing rules above M6 unless the cut
# pitch is given (V6 needs 0.078, V8 0.114).
# Five rows of cuts here too: full stacks under the 2.0 um M8 straps would
# cover 40% of M6 and M7 in the top region and the channels.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 5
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
# those straps. Five rows of cuts (about 0.39 um) under each of the twenty
# M8 straps over a partition take 7.8 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vrs_partition \
  -halo {0.0 1.0 0.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 5

# The SRAMs' M4 supply bars take vias from the M5 straps above.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
