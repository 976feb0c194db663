# ============================================================================
# clock_gate_split.tcl
# One clock gate for each region that a gated clock serves
# ============================================================================

# The partitions divide the top's rows into regions: the top region west of
# partition 0, the three channels between the partitions and the strip east
# of partition 3. The tree builder moves each clock gate to the centroid of
# its registers and builds the gated tree from there. A gate whose
# registers lie on both sides of a partition has its centroid over the
# partition, is legalized into a channel and drives leaves far across the
# partition. Its registers then arrive far outside the skew allowed around
# the mean of the port registers.
#
# Before the tree is built, a gate whose registers stand in more than one
# region keeps those of the region that holds most of them and gets a copy
# for each other region that holds at least split_min of them. The copy
# takes the same clock, enable and test enable, and stands at the centroid
# of its registers. The tree builder then builds a short gated tree in each
# region. Every copy gates with the same enable, so the function is
# unchanged.

namespace eval clock_gate_split {
  variable split_min 4
}

# Regions as x intervals in DBU, west to east
proc clock_gate_split::regions { block } {
  set edges {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "vrs_partition" } {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  if { [llength $edges] != 4 } {
    utl::error FLW 971 "Clock gate split: [llength $edges] partitions found, 4 expected."
  }
  set core [$block getCoreArea]
  set west [$core xMin]
  set regions {}
  foreach edge [lsort -integer -index 0 $edges] {
    lappend regions [list $west [lindex $edge 0]]
    set west [lindex $edge 1]
  }
  lappend regions [list $west [$core xMax]]
  return $regions
}

proc clock_gate_split::region_of { regions x } {
  set best 0
  set distance ""
  set index -1
  foreach region $regions {
    incr index
    lassign $region x1 x2
    if { $x >= $x1 && $x < $x2 } {
      return $index
    }
    set d [expr { min(abs($x - $x1), abs($x - $x2)) }]
    if { $distance eq "" || $d < $distance } {
      set distance $d
      set best $index
    }
  }
  return $best
}

proc clock_gate_split::run { } {
  variable split_min
  set block [ord::get_db_block]
  set regions [regions $block]
  set copies 0
  set gates 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if { $net == "NULL" } {
      continue
    }
    # Registers of the gate by region
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      set box [$sink getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      dict lappend groups [region_of $regions $x] $iterm
    }
    if { [dict size $groups] < 2 } {
      continue
    }
    set keep ""
    foreach region [dict keys $groups] {
      if { $keep eq "" || [llength [dict get $groups $region]] > [llength [dict get $groups $keep]] } {
        set keep $region
      }
    }
    incr gates
    foreach region [dict keys $groups] {
      set iterms [dict get $groups $region]
      if { $region == $keep || [llength $iterms] < $split_min } {
        continue
      }
      # The copy, its inputs on the original's nets
      set name "[$inst getName]_r$region"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          [$copy findITerm [$mterm getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_r$region"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      set sx 0
      set sy 0
      foreach iterm $iterms {
        set sink [$iterm getInst]
        set mterm [$iterm getMTerm]
        $iterm disconnect
        [$sink findITerm [$mterm getName]] connect $copy_net
        set box [$sink getBBox]
        incr sx [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr sy [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set n [llength $iterms]
      $copy setLocation [expr { $sx / $n }] [expr { $sy / $n }]
      $copy setPlacementStatus PLACED
      incr copies
      utl::info FLW 972 [format "Clock gate %s: %d registers in region %d moved to %s (kept %d in region %d)." \
                           [$inst getName] $n $region $name [llength [dict get $groups $keep]] $keep]
    }
  }
  utl::info FLW 975 "Clock gate split: $copies copies of $gates gates whose registers span regions."
}

clock_gate_split::run
# Supply pins of the copies
global_connect
