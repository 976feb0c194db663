# ============================================================================
# clock_leaves.tcl
# Clock tree leaves next to their registers
# ============================================================================

# The tree builder puts each leaf buffer at the centre of its cluster of
# registers, and the tree stage's legalization, which holds every cell that
# was legal before the tree, then moves it to the nearest gap wide enough
# for it. In the top's middle channel, which the relay station fills, such
# gaps can lie tens of microns away, and a leaf moved that far drives its
# registers over the 60 ps slew limit.
#
# After the tree, a leaf (a buffer that drives only register and clock gate
# clock pins) standing more than `reach` from the bounding box of its sinks
# is placed first, on the free site nearest the box's centre that covers no
# fixed cell, macro or other clock cell. The ordinary cells under it are
# released so that the next legalization moves them aside.

namespace eval clock_leaves {
  variable reach  3.0  ;# um outside its sinks' box that a leaf may stand
  variable search 40.0 ;# um: the widest search for a spot
  variable moved  {}
  variable cells  {}  ;# ordinary placed cells by row y: {inst x1 x2}
  variable rows   {}  ;# {x1 x2 y1 y2 site_width orient}
  variable taken  {}  ;# occupied x intervals by row y
  variable released 0
}

proc clock_leaves::output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A cell of the clock network: a clock gate, or a cell that drives a clock net
proc clock_leaves::is_clock_cell { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return 1
  }
  set out [output_of $inst]
  return [expr { $out ne "" && [$out getNet] != "NULL" && [[$out getNet] getSigType] eq "CLOCK" }]
}

# Sink boxes of a leaf in DBU, or "" where the buffer is no leaf
proc clock_leaves::sink_box { inst } {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    return ""
  }
  set out [output_of $inst]
  if { $out eq "" || [$out getNet] == "NULL" || [[$out getNet] getSigType] ne "CLOCK" } {
    return ""
  }
  set net [$out getNet]
  if { [llength [$net getBTerms]] > 0 } {
    return ""
  }
  set box ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if { $iterm eq $out } {
      continue
    }
    set sink [$iterm getInst]
    if { [[$sink getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK" } {
      return ""
    }
    set b [$sink getBBox]
    if { $box eq "" } {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr { min($x1, [$b xMin]) }] [expr { min($y1, [$b yMin]) }] \
                 [expr { max($x2, [$b xMax]) }] [expr { max($y2, [$b yMax]) }]]
    }
    incr sinks
  }
  if { $sinks == 0 } {
    return ""
  }
  return $box
}

# Distance in DBU from a point to a box, 0 inside it
proc clock_leaves::outside { x y box } {
  lassign $box x1 y1 x2 y2
  set dx [expr { $x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0) }]
  set dy [expr { $y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0) }]
  return [expr { $dx + $dy }]
}

# Occupied x intervals by row y: fixed cells, macros with a 1 um halo, and
# the clock network's cells
proc clock_leaves::blockers { block ys height } {
  set taken [dict create]
  foreach y $ys {
    dict set taken $y {}
  }
  set halo [ord::microns_to_dbu 1.0]
  set y0 [tcl::mathfunc::min {*}$ys]
  foreach y $ys {
    if { ($y - $y0) % $height != 0 } {
      utl::error FLW 984 "Clock leaves: row at y $y is off the pitch of the lowest row."
    }
  }
  set ::clock_leaves::cells [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if { $status eq "NONE" || $status eq "UNPLACED" } {
      continue
    }
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      set x1 [expr { [$box xMin] - $halo }]
      set x2 [expr { [$box xMax] + $halo }]
    } elseif { $status ne "PLACED" || [is_clock_cell $inst] } {
      set x1 [$box xMin]
      set x2 [$box xMax]
    } else {
      dict lappend ::clock_leaves::cells [$box yMin] [list $inst [$box xMin] [$box xMax]]
      continue
    }
    # Rows stand at a fixed pitch from the lowest
    set k [expr { max(0, ([$box yMin] - $y0) / $height) }]
    for { set y [expr { $y0 + $k * $height }] } { $y < [$box yMax] } { incr y $height } {
      if { [dict exists $taken $y] } {
        dict lappend taken $y [list $x1 $x2]
      }
    }
  }
  return $taken
}

# Nearest free spot of a cell's width to (x, y): {cost x y orient} or ""
proc clock_leaves::spot { rows taken width x y } {
  variable search
  set limit [ord::microns_to_dbu $search]
  set best ""
  foreach row $rows {
    lassign $row rx1 rx2 ry1 ry2 step orient
    set dy [expr { abs(($ry1 + $ry2) / 2 - $y) }]
    if { $dy > $limit || ($best ne "" && $dy >= [lindex $best 0]) } {
      continue
    }
    # Free intervals of this row
    set start $rx1
    set free {}
    foreach u [lsort -integer -index 0 [dict get $taken $ry1]] {
      lassign $u ux1 ux2
      if { $ux2 <= $rx1 || $ux1 >= $rx2 } {
        continue
      }
      if { $ux1 > $start } {
        lappend free [list $start $ux1]
      }
      set start [expr { max($start, $ux2) }]
    }
    if { $start < $rx2 } {
      lappend free [list $start $rx2]
    }
    foreach f $free {
      lassign $f fx1 fx2
      # First site at or after fx1, last start that fits before fx2
      set lo [expr { $rx1 + (($fx1 - $rx1 + $step - 1) / $step) * $step }]
      set hi [expr { $rx1 + (($fx2 - $width - $rx1) / $step) * $step }]
      if { $hi < $lo } {
        continue
      }
      set want [expr { $rx1 + round(double($x - $width / 2 - $rx1) / $step) * $step }]
      set sx [expr { min(max($want, $lo), $hi) }]
      set cost [expr { $dy + abs($sx + $width / 2 - $x) }]
      if { $cost <= $limit && ($best eq "" || $cost < [lindex $best 0]) } {
        set best [list $cost $sx $ry1 $orient]
      }
    }
  }
  return $best
}

# Rows and occupied intervals, read once before a series of placements
proc clock_leaves::prepare { } {
  variable rows
  variable taken
  set block [ord::get_db_block]
  set rows {}
  set ys [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
                    [[$row getSite] getWidth] [$row getOrient]]
    dict set ys [$box yMin] 1
    set height [expr { [$box yMax] - [$box yMin] }]
  }
  set taken [blockers $block [dict keys $ys] $height]
}

# A clock cell on the free spot nearest (tx, ty) in DBU, held there at the
# next legalization, with the ordinary cells under it released. Returns the
# cost of the spot in DBU, or "" where none lies within reach.
proc clock_leaves::place_first { inst tx ty } {
  variable rows
  variable taken
  variable cells
  variable released
  set b [$inst getBBox]
  set width [expr { [$b xMax] - [$b xMin] }]
  set found [spot $rows $taken $width $tx $ty]
  if { $found eq "" } {
    return ""
  }
  lassign $found cost sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  if { [$inst getPlacementStatus] ne "PLACED" } {
    $inst setPlacementStatus PLACED
  }
  set nb [$inst getBBox]
  dict lappend taken $sy [list [$nb xMin] [$nb xMax]]
  dict set legalize::legal [$inst getName] [list [[$inst getMaster] getName] $sx $sy]
  if { [dict exists $cells $sy] } {
    foreach entry [dict get $cells $sy] {
      lassign $entry other ox1 ox2
      if { $other ne $inst && $ox1 < [$nb xMax] && $ox2 > [$nb xMin]
           && [dict exists $legalize::legal [$other getName]] } {
        dict unset legalize::legal [$other getName]
        incr released
      }
    }
  }
  return $cost
}

proc clock_leaves::run { } {
  variable reach
  variable moved
  variable released
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  prepare

  set moved {}
  set released 0
  set leaves 0
  set missed 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set box [sink_box $inst]
    if { $box eq "" } {
      continue
    }
    incr leaves
    set b [$inst getBBox]
    set cx [expr { ([$b xMin] + [$b xMax]) / 2 }]
    set cy [expr { ([$b yMin] + [$b yMax]) / 2 }]
    set before [outside $cx $cy $box]
    if { $before <= $limit } {
      continue
    }
    lassign $box x1 y1 x2 y2
    set tx [expr { ($x1 + $x2) / 2 }]
    set ty [expr { ($y1 + $y2) / 2 }]
    if { [place_first $inst $tx $ty] eq "" } {
      incr missed
      utl::warn FLW 981 [format "Clock leaf %s: no free spot within reach of (%.2f, %.2f)." \
                           [$inst getName] [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
      continue
    }
    set nb [$inst getBBox]
    set ncx [expr { ([$nb xMin] + [$nb xMax]) / 2 }]
    set ncy [expr { ([$nb yMin] + [$nb yMax]) / 2 }]
    lappend moved [list [$inst getName] [ord::dbu_to_microns $before] \
                     [ord::dbu_to_microns [outside $ncx $ncy $box]]]
    utl::info FLW 982 [format "Clock leaf %s: %.1f um outside its %d-um box, now %.1f um." \
                         [$inst getName] [ord::dbu_to_microns $before] \
                         [expr { int([ord::dbu_to_microns [expr { max($x2 - $x1, $y2 - $y1) }]]) }] \
                         [ord::dbu_to_microns [outside $ncx $ncy $box]]]
  }
  utl::info FLW 983 "Clock leaves: $leaves leaves, [llength $moved] placed next to their registers, $released cells released, $missed without a spot."
  if { [llength $moved] > 0 } {
    detailed_placement
  }
  return [llength $moved]
}
