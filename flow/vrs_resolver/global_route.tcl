# ============================================================================
# global_route.tcl
# Global routing of the top
# ============================================================================

# The stock stage stops on the top's overflow over the partitions at its
# closing incremental route (GRT-0116 and EST-0005), so the top takes this
# stage: the tree's database, the committed constraints, global routing
# that stops on any overflow, the stock stage's repairs and the guides for
# detailed routing. Over a partition the top crosses on M6 alone, and the
# global router sees the partition as CORE there
# (flow/vrs_resolver/route_layers.tcl).
source $::env(SCRIPTS_DIR)/load.tcl

# Committed constraints, with reset removal
# Functional mode leaves the removal of rst_n and presetn unchecked, while
# shift mode drives both on the scan clocks and checks it. This stage reads
# the committed constraints without those two cuts and with shift mode's
# minimum input delay, so that its hold repair serves both modes. The
# flow's written copy of the constraints has lost the mean-arrival
# reference of the port budgets, so it is not read.
set file [open constraints/$::env(DESIGN_NAME).sdc]
set constraints [read $file]
close $file
set cuts [regsub -all -line {^set_false_path -hold -from \[get_ports (rst_n|presetn)\]$} \
  $constraints {} constraints]
if { $cuts != 2 } {
  utl::error FLW 931 "Found $cuts of the two reset removal cuts in the constraints."
}
append constraints "\nset_input_delay {*}\$core -min 0 \[get_ports rst_n\]\n"
append constraints "set_input_delay {*}\$apb -min 0 \[get_ports presetn\]\n"
set file [open $::env(RESULTS_DIR)/5_1_grt_resets.sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
load_design 4_cts.odb 5_1_grt_resets.sdc
source flow/lib/legalize_reach.tcl
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Scan flops may grow. The flow bars SDF* so that no repair makes a flop,
# which also bars sizing one, and an SDFHx1 driving across a partition
# breaks the slew limit.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

# Registers of a region keep their size in this stage. The middle channel
# is about 84% full after the tree, and a relay station register that a
# repair has grown can find no site in its region (DPL-0017). Before each
# legalization, a region register that a repair resized gets its master
# back (a dont_touch flag would also bar the buffers that the repairs put
# on its pins, ODB-0370).
#
# A region register whose output reaches a cell outside its region, or a
# port, takes the SLVT cell of its own size first, the same footprint with
# more drive, and keeps it. The relay station's SDFHx1 registers that drive
# across partition 1 break the slew limit in LVT.
proc region_boxes { region } {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}
proc inside_boxes { inst boxes } {
  set b [$inst getBBox]
  set x [expr { ([$b xMin] + [$b xMax]) / 2 }]
  set y [expr { ([$b yMin] + [$b yMax]) / 2 }]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
      return 1
    }
  }
  return 0
}
set ::region_registers {}
set slvt_drivers 0
foreach region [[ord::get_db_block] getRegions] {
  set boxes [region_boxes $region]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if { [$inst findITerm CLK] == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set leaves 0
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        set net [$iterm getNet]
        if { [llength [$net getBTerms]] > 0 } {
          set leaves 1
        }
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && ![inside_boxes [$load getInst] $boxes] } {
            set leaves 1
          }
        }
      }
      set master [$inst getMaster]
      if { $leaves && [regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem] } {
        set slvt [[ord::get_db] findMaster ${stem}SL]
        if { $slvt == "NULL" } {
          utl::error FLW 935 "No SLVT master ${stem}SL for [$inst getName]."
        }
        $inst swapMaster $slvt
        set master $slvt
        incr slvt_drivers
      }
      lappend ::region_registers [list $inst $master]
    }
  }
}
utl::info FLW 992 "Region registers kept at their size: [llength $::region_registers]; SLVT for $slvt_drivers that drive out of their region."
# The swaps keep every footprint, so the cells stay legal where they are.
legalize::snapshot
rename detailed_placement detailed_placement_sized
proc detailed_placement { args } {
  set restored 0
  foreach entry $::region_registers {
    lassign $entry inst master
    if { [$inst getMaster] ne $master } {
      $inst swapMaster $master
      incr restored
    }
  }
  utl::info FLW 993 "Region registers given their size back: $restored."
  detailed_placement_sized {*}$args
}

source flow/vrs_resolver/route_layers.tcl

# A buffer in each region that a scan enable net reaches across a
# partition (flow/vrs_resolver/scan_enable_split.tcl), legalized before the
# first global route. Made after it, the new nets stop the stage, with a
# floating point exception in the legalizer, EST-0104 inside an incremental
# window, or a crash in the router's callback when the legalizer moves the
# buffer.
source flow/vrs_resolver/scan_enable_split.tcl
global_connect
detailed_placement

# Delay cells at single registers across partition pins
# (flow/vrs_resolver/clock_register_delays.tcl), chosen at a global route of
# their own and inserted before the stage's first global route
source flow/vrs_resolver/clock_balance.tcl
source flow/vrs_resolver/clock_register_delays.tcl
set partition_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *vrs_partition_slow.lib]
set partition_view_ff [lsearch -inline -glob $::env(FAST_LIB_FILES) *vrs_partition_fast.lib]
route_as_core -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing
clock_balance::report $partition_view $partition_view_ff "global route, before the register delays"
set register_delays [clock_balance::register_delays $partition_view $partition_view_ff 25.0]
grt::clear_route_guides
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
estimate_parasitics -placement
if { [clock_balance::insert_register_delays $register_delays] > 0 } {
  detailed_placement
}

pin_access
route_as_core -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------


set ::env(HOLD_SLACK_MARGIN) 15

# The SRAMs' inputs lose more hold slack to detailed routing than the 15 ps
# of margin, and their typical-only view asks about 50 ps of hold at every
# corner. The route ECO stage's swaps change no wire and cannot close such a
# miss. For this stage's repairs alone, a path captured at an SRAM's clock
# pin has 20 ps more hold uncertainty than the constraints' 8 ps. It is
# taken off before the stage reports and writes its constraints.
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if { $iterm ne "" && $iterm != "NULL"
       && [string match fakeram* [[[$iterm getInst] getMaster] getName]] } {
    lappend sram_clock_pins $pin
  }
}
if { [llength $sram_clock_pins] == 0 } {
  utl::error FLW 989 "No SRAM clock pin found for the hold margin."
}
set_clock_uncertainty -hold [expr { 8 + 20 }] $sram_clock_pins
utl::info FLW 990 "Hold margin of 20 ps more on [llength $sram_clock_pins] SRAM clock pins."
set pad 0
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -global -left $pad -right $pad
# Two rounds of electrical repair, then setup, hold and setup, each
# followed by legalization and an incremental route of the moved nets, since
# one round leaves hold and slew misses. repair_design leaves nets under case
# analysis alone, so the scan enable's tree is repaired with the case
# analysis lifted, as at placement (flow/lib/scan_stitch.tcl). The extracted
# parasitics of the routed top are heavier than these, so the margins are
# 40% on slew, 30% on capacitance, 20 ps on setup and 15 ps on hold.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) 20
foreach round {1 2} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design_helper
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  route_as_core -start_incremental
  detailed_placement
  route_as_core -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_$round.rpt

  estimate_parasitics -global_routing
  repair_timing_helper -setup
  repair_timing_helper -hold -max_buffer_percent 40
  repair_timing_helper -setup
  route_as_core -start_incremental
  detailed_placement
  route_as_core -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_$round.rpt
}

# ----------------------------------------------------------------------------
# Buffers left across a partition from their loads
# ----------------------------------------------------------------------------

# Repair buffers a wire across a partition with cells over the block, and
# the legalization (flow/lib/legalize_reach.tcl) moves each to the nearer
# side of the block. The last buffer of such a wire can then land in the
# channel that the wire leaves and drive the block's whole width and all
# its loads. Moving every buffer on a partition to its loads' side instead
# leaves the wires' drivers weak and far. Here only a buffer with a load
# over 80% of the slew limit, whose loads mostly stand in another region,
# moves to their centroid, and one round of electrical repair then serves
# the wire that now reaches it.
estimate_parasitics -global_routing
set split_regions [scan_enable_split::regions [ord::get_db_block]]
set slew_limit [expr { 0.8 * 320.0 }]
set moves {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output eq "" || [$output getNet] == "NULL" || [[$output getNet] getSigType] ne "SIGNAL" } {
    continue
  }
  set home [scan_enable_split::region_of $split_regions [scan_enable_split::centre_x $inst]]
  set counts [dict create]
  set worst 0.0
  set sx 0
  set sy 0
  set loads {}
  foreach load [[$output getNet] getITerms] {
    if { ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] } {
      continue
    }
    set region [scan_enable_split::region_of $split_regions [scan_enable_split::centre_x [$load getInst]]]
    dict incr counts $region
    lappend loads [list $region $load]
    set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if { [llength $pin] == 1 } {
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if { [string is double -strict $value] && $value > $worst && $value < 1e6 } {
          set worst $value
        }
      }
    }
  }
  if { $worst <= $slew_limit || [dict size $counts] == 0 } {
    continue
  }
  set best ""
  dict for {region count} $counts {
    if { $best eq "" || $count > [dict get $counts $best] } {
      set best $region
    }
  }
  if { $best == $home || $best < 0 || [dict get $counts $best] < 2 } {
    continue
  }
  set n 0
  foreach entry $loads {
    lassign $entry region load
    if { $region == $best } {
      set box [[$load getInst] getBBox]
      incr sx [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sy [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr n
    }
  }
  lappend moves [list $inst [expr { $sx / $n }] [expr { $sy / $n }] $worst]
}
route_as_core -start_incremental
foreach move $moves {
  lassign $move inst x y worst
  utl::info FLW 976 [format "Buffer %s (%.0f ps at a load) moved to its loads at (%.1f, %.1f)." \
                       [$inst getName] $worst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setLocation $x $y
}
detailed_placement
route_as_core -end_incremental
utl::info FLW 977 "Buffers moved to their loads across a partition: [llength $moves]."
if { [llength $moves] > 0 } {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design_helper
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  route_as_core -start_incremental
  detailed_placement
  route_as_core -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_move.rpt

  # The timing repairs once more, since that round's slew repair and
  # legalization can leave a clock gate's enable far from its logic.
  estimate_parasitics -global_routing
  repair_timing_helper -setup
  repair_timing_helper -hold -max_buffer_percent 40
  repair_timing_helper -setup
  route_as_core -start_incremental
  detailed_placement
  route_as_core -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_move_timing.rpt
}
check_placement -verbose
unset_clock_uncertainty -hold $sram_clock_pins

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The branch balance's figure at global route parasitics, for the log
# (flow/vrs_resolver/clock_balance.tcl)
clock_balance::report $partition_view $partition_view_ff "global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
