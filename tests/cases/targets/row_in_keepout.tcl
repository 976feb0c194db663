# ============================================================================
# row_in_keepout.tcl
# Copy of a placed database with one row beside a macro
# ============================================================================

# A row of ten sites starts 0.2 um from the first macro's east edge, inside
# any keep-out of that size or more.
read_db $::env(ODB)
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro $inst
    break
  }
}
set row [lindex [$block getRows] 0]
set box [$macro getBBox]
set x [expr { [$box xMax] + [ord::microns_to_dbu 0.2] }]
set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
odb::dbRow_create $block ROW_KEEPOUT_FAULT [$row getSite] $x $y R0 HORIZONTAL 10 [$row getSpacing]
write_db $::env(OUT)
