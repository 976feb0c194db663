# ============================================================================
# floorplan.tcl
# Partition ports, scoreboard banks and keep-outs
# ============================================================================

source flow/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [dbu_to_um [$core xMin]]
set core_bottom [dbu_to_um [$core yMin]]
set core_right  [dbu_to_um [$core xMax]]
set core_top    [dbu_to_um [$core yMax]]

# ----------------------------------------------------------------------------
# Scoreboard banks
# ----------------------------------------------------------------------------

# Two columns of four at the west and east edges, flush with the core. All
# pins of a bank lie on its west edge (M4), so the west column is mirrored
# and every pin edge faces the logic in the centre. A 9-row gap separates
# the banks of a column.
set banks [instances_of_master fakeram7_128x64]
if { [llength $banks] != 8 } {
  utl::error FLW 910 "Expected 8 scoreboard banks, found [llength $banks]."
}
set bank_width  16.72
set bank_height 21.60
set bank_pitch  [expr { $bank_height + 9 * 0.27 }]

foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set row [expr { $index % 4 }]
  set y [expr { $core_bottom + $row * $bank_pitch }]
  if { $index < 4 } {
    place_macro_at $bank $core_left $y MY
  } else {
    place_macro_at $bank [expr { $core_right - $bank_width }] $y R0
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The rows stop 1 um from each pin edge (MACRO_ROWS_HALO_X) for pin access.
# A further 2 um band is kept free of logic at global placement, which
# leaves room for about five hold buffers on each of the 74 bank inputs.
set halo 1.0
set band 2.0
set column_top [expr { $core_bottom + 3 * $bank_pitch + $bank_height }]
set west_edge  [expr { $core_left + $bank_width + $halo }]
set east_edge  [expr { $core_right - $bank_width - $halo }]
soft_blockage $west_edge $core_bottom [expr { $west_edge + $band }] $column_top
soft_blockage [expr { $east_edge - $band }] $core_bottom $east_edge $column_top

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# North: broadcast, credit, completion, control, events, clock, reset and
# test, spread over the logic between the bank columns. The clock and
# reset enter at the middle of the edge.
set logic_left  [expr { $west_edge + $band + 1.0 }]
set logic_right [expr { $east_edge - $band - 1.0 }]

set north_west [ports_matching {scan_in* scan_en test_mode bc_valid bc_data*}]
set north_east [ports_matching {cfg_* credit_out cpl_* ev_* scan_out*}]
set middle [expr { min([llength $north_west], ([llength $north_west] + [llength $north_east]) / 2) }]
set north [concat [lrange $north_west 0 [expr { $middle - 1 }]] {clk rst_n} \
  [lrange $north_west $middle end] $north_east]
place_ports_on_edge $north north $logic_left $logic_right M5

# South: the ROP write and retire ports, written from the expander and
# retire registers next to this edge
set south [concat [ports_matching {rop_wr_*}] [ports_matching {rop_rt_*}]]
place_ports_on_edge $south south $logic_left $logic_right M5

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if { [lsearch -exact [concat $north $south] [$bterm getName]] < 0 } {
    utl::error FLW 911 "Port [$bterm getName] has no edge."
  }
}
