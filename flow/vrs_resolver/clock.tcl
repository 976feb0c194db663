# ============================================================================
# clock.tcl
# Top timing repair after the clock tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# committed constraints are read again once the tree exists. SDC_FILE is
# unset in this stage, and the flow's written copy has lost the mean-arrival
# reference, hence the path of the source.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).sdc
estimate_parasitics -placement

# The tree builder's delay buffers out (flow/vrs_resolver/clock_delays.tcl)
source flow/vrs_resolver/clock_delays.tcl

# Leaves next to their registers (flow/vrs_resolver/clock_leaves.tcl)
source flow/vrs_resolver/clock_leaves.tcl
clock_leaves::run
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Each partition's clock pin gets a BUFx24 of its own, so that its branch
# can be balanced alone and its edge at the pin is sharp. Left to the tree
# builder, two partitions shared one leaf with a long wire between them,
# with a slow edge inside the farther one. No row lies over a partition, so
# the buffer stands at the top of a channel: partitions 0 and 1 share the
# first, 2 and 3 the last. The middle channel is left to the relay station.
# Each of these buffers, and the root repeaters below, takes the free spot
# nearest its place before the cells around it are legalized
# (clock_leaves::place_first), since legalization moves them tens of um
# down a full channel.
clock_leaves::prepare
set block [ord::get_db_block]
set pin_buffers {}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "vrs_partition" } {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
foreach entry [lsort -integer -index 0 $partitions] index {0 1 2 3} {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if { $index % 2 == 0 } {
    set x [expr { [ord::dbu_to_microns [$box xMax]] + 2.0 }]
  } else {
    set x [expr { [ord::dbu_to_microns [$box xMin]] - 4.0 }]
  }
  set y [expr { [ord::dbu_to_microns [$box yMax]] - 2.0 }]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name clkbuf_[$inst getName] -net_name clknet_[$inst getName]

  # The pin buffer takes its clock from the root buffer's output. Left on
  # the leaf net that the tree builder gives the partition's pin, it stands
  # one or two tree levels down, and every top branch is delayed to meet it.
  set root [$block findNet clknet_0_clk]
  if { $root == "NULL" } {
    utl::error FLW 953 "No root net clknet_0_clk of the clock tree."
  }
  # insert_buffer may add a number to the name that it is given, so the
  # buffer is found as the driver of the partition's clock pin
  set buffer ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  if { $buffer eq "" } {
    utl::error FLW 949 "No buffer drives the clock pin of [$inst getName]."
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $root
  lappend pin_buffers $buffer
  if { [clock_leaves::place_first $buffer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] eq "" } {
    utl::error FLW 989 "No free spot for [$buffer getName] near ($x, $y)."
  }
}

# The root buffer stands in the first channel, about 205 um from the pin
# buffers of partitions 2 and 3 in the last, too far for one net within the
# slew limit. Each pair of pin buffers therefore takes the root through a
# BUFx24 repeater of its own at the north end of the middle channel, with
# wires of the same length, so that the four partitions see the same path
# from the root at every corner. Delay cells lose about 44% of their delay
# from SS to FF while wire keeps most of its, so partitions matched to each
# other with delay cells would part again at FF.
set root_inst [$block findInst clkbuf_0_clk]
set p1 [[$block findInst u_part1] getBBox]
set p2 [[$block findInst u_part2] getBBox]
set x [expr { ([ord::dbu_to_microns [$p1 xMax]] + [ord::dbu_to_microns [$p2 xMin]]) / 2.0 - 2.0 }]
set y [expr { [ord::dbu_to_microns [$p1 yMax]] - 2.0 }]
set repeaters {}
foreach side {west east} pair [list [lrange $pin_buffers 0 1] [lrange $pin_buffers 2 3]] {
  set loads {}
  foreach buffer $pair {
    lappend loads [get_pins [$buffer getName]/A]
  }
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name clkbuf_root_$side -net_name clknet_root_$side
  # The repeater's net, whatever number insert_buffer added to its name
  set net [[[lindex $pair 0] findITerm A] getNet]
  if { $net == $root || $net != [[[lindex $pair 1] findITerm A] getNet] } {
    utl::error FLW 988 "The pin buffers [[lindex $pair 0] getName] and [[lindex $pair 1] getName] are not behind one root repeater."
  }
  set repeater ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set repeater [$iterm getInst]
    }
  }
  set driver [[$repeater findITerm A] getNet]
  if { $driver != $root } {
    utl::error FLW 979 "Root repeater [$repeater getName] is not on the root net."
  }
  if { [clock_leaves::place_first $repeater [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] eq "" } {
    utl::error FLW 989 "No free spot for [$repeater getName] near ($x, $y)."
  }
  set root_$side $net
  lassign [$repeater getLocation] rx ry
  utl::info FLW 978 [format "Root repeater %s for the pin buffers of %s and %s at (%.2f, %.2f)." \
                       [$repeater getName] [[lindex $pair 0] getName] [[lindex $pair 1] getName] \
                       [ord::dbu_to_microns $rx] [ord::dbu_to_microns $ry]]
}
estimate_parasitics -placement

# The relay station's ungated registers have a root of their own in the
# middle channel (flow/vrs_resolver/region_clock.tcl). The tree builder fed
# it from a leaf of the ungated registers' tree, with delay cells in front
# for its latency balance. It takes its clock from the east root repeater at
# the north end of the same channel instead; the branch balance then sets
# its delay, and the cells left with no load go.
proc feed_from { buffer net } {
  set input [$buffer findITerm A]
  set old [$input getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  set removed 0
  while { $driver ne "" } {
    set inst [$driver getInst]
    set out_net [$driver getNet]
    if { [llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0 } {
      break
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        foreach other [[$iterm getNet] getITerms] {
          if { [$other isOutputSignal] } {
            set next $other
          }
        }
      }
    }
    set name [$inst getName]
    set net_name [$out_net getName]
    delete_instance [get_cells $name]
    delete_net [get_nets $net_name]
    estimate_parasitics -placement
    incr removed
    set driver $next
  }
  return $removed
}
foreach region [$block getRegions] {
  set buffer [$block findInst clkbuf_[$region getName]]
  if { $buffer == "NULL" } {
    continue
  }
  set feed $root_east
  set removed [feed_from $buffer $feed]
  utl::info FLW 987 "[$buffer getName] fed from [$feed getName]; $removed cells left without a load removed."
}

# ----------------------------------------------------------------------------
# The top's own branches on a partition's path
# ----------------------------------------------------------------------------

# A partition's clock runs from the root through a repeater, about 200 um
# of wire and its pin buffer, all BUFx24, and then through its own tree.
# Top branches that run through cells alone from the root scale from SS to
# FF unlike that path, and no one balance target fits both corners. Every
# load on the root's net and on the net that feeds the root, other than the
# root and its repeaters, therefore takes its clock from a BUFx24 beside
# the pin buffers of partitions 0 and 1, on the west repeater's net, so
# that the top's branches share the partitions' path up to their pin
# buffers.
set feed [[$root_inst findITerm A] getNet]
set held [list [$root_inst findITerm A]]
foreach net [list $root_west $root_east] {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend held [[$iterm getInst] findITerm A]
    }
  }
}
set moved 0
foreach iterm [$feed getITerms] {
  if { [$iterm isInputSignal] && $iterm ni $held } {
    $iterm disconnect
    $iterm connect $root
    incr moved
  }
}
estimate_parasitics -placement
set loads {}
set load_iterms {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] && $iterm ni $held } {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend load_iterms $iterm
  }
}
if { [llength $loads] == 0 } {
  utl::error FLW 923 "No top branch on the root's net clknet_0_clk."
}
set first [[lindex $pin_buffers 0] getBBox]
set x [ord::dbu_to_microns [$first xMin]]
set y [expr { [ord::dbu_to_microns [$first yMin]] - 1.0 }]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
  -buffer_name clkbuf_top -net_name clknet_top
set top_buffer ""
set top_net [[lindex $load_iterms 0] getNet]
foreach iterm [$top_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set top_buffer [$iterm getInst]
  }
}
if { $top_buffer eq "" || $top_net == $root } {
  utl::error FLW 922 "No buffer for the top's branches on the root's net."
}
set input [$top_buffer findITerm A]
$input disconnect
$input connect $root_west
if { [clock_leaves::place_first $top_buffer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] eq "" } {
  utl::error FLW 989 "No free spot for [$top_buffer getName] near ($x, $y)."
}
lassign [$top_buffer getLocation] bx by
utl::info FLW 921 [format "Top branches: %d loads on %s at (%.2f, %.2f), fed from %s; %d of them from the root's feed." \
                     [llength $loads] [$top_buffer getName] [ord::dbu_to_microns $bx] \
                     [ord::dbu_to_microns $by] [$root_west getName] $moved]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The tree before the balance, for a session that tries the balance again
orfs_write_db $::env(RESULTS_DIR)/4_1_unbalanced.odb

source flow/vrs_resolver/route_layers.tcl
source flow/vrs_resolver/clock_balance.tcl
set partition_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *vrs_partition_slow.lib]
set partition_view_ff [lsearch -inline -glob $::env(FAST_LIB_FILES) *vrs_partition_fast.lib]
if { $partition_view eq "" || $partition_view_ff eq "" } {
  utl::error FLW 948 "No slow or fast view of the partition in SLOW_LIB_FILES or FAST_LIB_FILES."
}
clock_balance::route_offsets
clock_balance::run $partition_view $partition_view_ff
clock_balance::report $partition_view $partition_view_ff "the tree stage"

# Scan chains by leaf clock net, latest first (flow/lib/scan_reorder.tcl)
source flow/lib/scan_reorder.tcl
foreach {domain first last} $::env(SCAN_CHAINS) {
  scan_reorder_by_clock $domain $first $last
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup, hold, setup
# ----------------------------------------------------------------------------

# Scan shift paths between neighbouring flops need delay cells, as in the
# partition, beyond the default cap of 20% of the cells.
#
# The top repairs hold to a margin of 5 ps (also at global route,
# pre_route.tcl), where the partition uses 20 ps. At 20 ps the top asks for
# about 2,000 delay cells, most of them on scan paths between neighbouring
# flops, and the middle channel has room for a few hundred. Sign-off then
# shows what is left, and the route ECO stage mends it.
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
repair_timing_helper -setup

# The repaired database before legalization, for a look at where the new
# cells stand should legalization not end
orfs_write_db $::env(RESULTS_DIR)/4_1_repaired.odb

# Legalization holds the cells that the tree's legalization left in place
# (flow/lib/legalize_reach.tcl), so only new and resized cells move.
detailed_placement
check_placement -verbose
