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
#
# A buffer or inverter goes to the side of the loads that it drives
# instead. Repair buffers a wire across a partition with cells over the
# block, and moved to the nearer side the last of them can land in the
# channel that the wire leaves: on T17's global route stage a BUFx8 at the
# west side of partition 1 drove 55 loads in the middle channel across the
# block and read 685 ps of slew at SS, with 97 pins over the 320 ps limit
# after the stage's last repair.
proc legalize::load_centre { inst } {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [$load getInst] != $inst } {
        set box [$load getBBox]
        incr sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr count
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      incr sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $sum / $count }]
}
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
      # The side nearer to the cell, or for a buffer or inverter the side
      # nearer to its loads
      set target $centre
      if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        set loads [load_centre $inst]
        if { $loads ne "" } {
          set target $loads
        }
      }
      if { $west < [$core xMin] || ($east + $width <= [$core xMax] && $x2 - $target < $target - $x1) } {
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
