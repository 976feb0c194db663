# ============================================================================
# apply_swaps.tcl
# Threshold-voltage swaps written into the routed top
# ============================================================================

# A plain database session: no timer and no global router, whose
# incremental mode would take the swapped cells' wires off.
read_db $::env(RESULTS_DIR)/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc unrouted { block } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
         && [$net getWire] eq "NULL" } {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted $block]

set file [open $::env(RESULTS_DIR)/5_5_swaps.txt]
set count 0
while { [gets $file line] >= 0 } {
  lassign [split $line " "] name old new
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $old } {
    utl::error FLW 985 "No cell $name of $old to swap."
  }
  set master [$db findMaster $new]
  if { $master eq "NULL" } {
    utl::error FLW 986 "No master $new."
  }
  $inst swapMaster $master
  incr count
}
close $file

set unrouted_after [unrouted $block]
if { $unrouted_after != $unrouted_before } {
  utl::error FLW 987 "The swaps left $unrouted_after nets without wires, against $unrouted_before before."
}
utl::info FLW 988 "Applied $count swaps; $unrouted_after nets without wires, as before."
write_db $::env(RESULTS_DIR)/5_5_swap.odb
