# ============================================================================
# legalize_reach.tcl
# Wider reach, and only changed cells, for the stock stages' legalization
# ============================================================================

# The stock clock tree and global route stages legalize with
# detailed_placement's default reach of 500 sites and 100 rows. Beside the
# partitions the channels offer no other site within that reach, so these
# stages legalize with the reach that the top's placement uses.
#
# With that reach, legalizing every cell again after the tree's hold repair
# had not ended after 40 minutes beside the 76% full middle channel (run
# T8b). Cells that are legal already stay where they are: each call holds
# the cells whose master and location are unchanged since the last
# legalization (or since this file was read), so that only new, resized and
# moved cells are placed.
namespace eval legalize {
  variable legal [dict create]
}

proc legalize::snapshot { } {
  variable legal
  set legal [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      dict set legal [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
}

# Repair places a buffer at the pin that it serves, and a partition's pins
# lie on its edges, over the block with no row within tens of microns. The
# legalizer's diamond search from there through tens of thousands of sites
# for each such cell held one legalization for over 8 minutes (run T10, at
# the tree's hold repair). A cell to be placed that stands on a macro or its
# halo is first moved to the nearer side of it, on the same row.
proc legalize::off_macros { held } {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $halo }] [$box yMin] \
                       [expr { [$box xMax] + $halo }] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [dict exists $held [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach macro $boxes {
      lassign $macro x1 y1 x2 y2
      if { [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } {
        continue
      }
      set west [expr { $x1 - $width }]
      set east $x2
      if { $west < [$core xMin] || ($east + $width <= [$core xMax] && $x2 - $centre < $centre - $x1) } {
        set x $east
      } else {
        set x $west
      }
      $inst setLocation $x [$box yMin]
      incr moved
      break
    }
  }
  return $moved
}

source flow/lib/region_members.tcl

if { [info commands detailed_placement_stock] eq "" } {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement { args } {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $legalize::legal $name]
           && [dict get $legalize::legal $name]
              eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    set held_names [dict create]
    foreach inst $held {
      dict set held_names [$inst getName] 1
    }
    set moved [legalize::off_macros $held_names]
    utl::info FLW 950 "Legalization holds [llength $held] cells in place; $moved moved off macros."
    set failed [catch { detailed_placement_stock -max_displacement {1000 200} {*}$args } message]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if { $failed } {
      error $message
    }
    legalize::snapshot
  }
}
legalize::snapshot
