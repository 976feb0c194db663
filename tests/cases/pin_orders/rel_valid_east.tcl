# ============================================================================
# rel_valid_east.tcl
# Copy of the top with rel_valid on the east edge
# ============================================================================

# Run in openroad with ODB and OUT set.

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm rel_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y [$box yMin]
set width [$box getDY]
set depth [$box getDX]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] $y [$die xMax] [expr {$y + $width}]
$bpin setPlacementStatus FIRM

write_db $::env(OUT)
