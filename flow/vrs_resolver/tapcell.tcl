# ============================================================================
# tapcell.tcl
# Rows cut back from the table SRAMs, then taps
# ============================================================================

# The table SRAMs keep rows 1 um clear of their east and west edges, as the
# partition's banks do, for access to their M4 pins. The partitions need no
# such cut: their abstract keeps 0.54 um free of cells and metal inside
# their east and west edges, so tapcell's own cut, at MACRO_ROWS_HALO_X of
# 0, lets the top's rows abut them.
set block [ord::get_db_block]
set sram_halo_x [ord::microns_to_dbu $::env(SRAM_ROWS_HALO_X)]
set sram_halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set cut 0

foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] ne "fakeram7_256x32" } {
    continue
  }
  set box [$sram getBBox]
  set x0 [expr { [$box xMin] - $sram_halo_x }]
  set x1 [expr { [$box xMax] + $sram_halo_x }]
  set y0 [expr { [$box yMin] - $sram_halo_y }]
  set y1 [expr { [$box yMax] + $sram_halo_y }]

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= $y0 || [$row_box yMin] >= $y1
         || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]

    # Whole sites west of the keep-out, and from the first site east of it
    set west [expr { ($x0 - $origin_x) / $step }]
    set east_first [expr { ($x1 - $origin_x + $step - 1) / $step }]
    odb::dbRow_destroy $row
    if { $west > 0 } {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $direction \
        [expr { min($west, $sites) }] $step
    }
    if { $east_first < $sites } {
      odb::dbRow_create $block ${name}_e $site [expr { $origin_x + $east_first * $step }] \
        $origin_y $orient $direction [expr { $sites - $east_first }] $step
    }
    incr cut
  }
}
utl::info FLW 970 "Rows cut back from the table SRAMs: $cut."

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
