# ============================================================================
# region_clock.tcl
# A clock root of its own for a region's ungated registers
# ============================================================================

# The tree builder puts every ungated register of the top on one tree
# (clk_regs), from the top region in the west to the relay station in the
# middle channel, 200 um east. Its buffers then reach loads far across the
# partitions, and the relay station's ungated registers end up behind a
# repeater, late and with their clock slew over the 60 ps limit.
#
# Before the tree is built, the ungated registers of each region's group
# move onto the output of a buffer at their centre. The tree builder treats
# that buffer as it treats a clock gate and builds the registers' tree from
# it, inside the region. clock.tcl then feeds the buffer from the nearest
# root net, and the branch balance sets its delay.

namespace eval region_clock {
  variable cell BUFx12f_ASAP7_75t_L
}

proc region_clock::run { } {
  variable cell
  set block [ord::get_db_block]
  set clk [$block findNet clk]
  if { $clk == "NULL" } {
    utl::error FLW 985 "Region clock: no net clk."
  }
  set master [[ord::get_db] findMaster $cell]
  set roots 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set sinks {}
    set sx 0
    set sy 0
    foreach iterm [$clk getITerms] {
      set inst [$iterm getInst]
      if { [$inst getGroup] ne $group || [[$iterm getMTerm] getName] ne "CLK"
           || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      lappend sinks $iterm
      set box [$inst getBBox]
      incr sx [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $sinks] < 2 } {
      continue
    }
    set name [$region getName]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clk
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    set n [llength $sinks]
    $buffer setLocation [expr { $sx / $n }] [expr { $sy / $n }]
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    incr roots
    utl::info FLW 986 [format "Region clock: %d ungated registers of region %s on clkbuf_%s at (%.1f, %.1f)." \
                         $n $name $name [ord::dbu_to_microns [expr { $sx / $n }]] \
                         [ord::dbu_to_microns [expr { $sy / $n }]]]
  }
  return $roots
}

region_clock::run
global_connect
