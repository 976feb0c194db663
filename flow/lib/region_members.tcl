# ============================================================================
# region_members.tcl
# Cells placed inside a region join its group before each legalization
# ============================================================================

# The legalizer keeps a region for the members of its group: in T11 no
# cell outside the relay station's group but the taps stood in the middle
# channel. Buffers from repair, the tree's buffers and hold cells join no
# group, so those that the relay's own nets needed were legalized about
# 100 um away in the next channels, where the wires cost up to 735 ps of
# setup (runs T10 and T11). Before each legalization, a cell of the core
# that joins no group and stands inside a region joins that region's group.

namespace eval region_members {}

proc region_members::adopt { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if { [llength $groups] != 1 } {
      utl::error FLW 956 "Region [$region getName] has [llength $groups] groups."
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" || [[$inst getMaster] getType] ne "CORE"
         || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach entry $boxes {
      lassign $entry group x1 y1 x2 y2
      if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 955 "Cells that joined a region's group: $adopted."
  return $adopted
}

# Every legalization of the stage adopts first
if { [info commands detailed_placement_region] eq "" } {
  rename detailed_placement detailed_placement_region
  proc detailed_placement { args } {
    region_members::adopt
    detailed_placement_region {*}$args
  }
}
