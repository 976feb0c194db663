# ============================================================================
# eco_route.tcl
# Slew, setup and hold repairs on the routed top, routed again in detail
# ============================================================================

# The last stage of 'make top-eco', after the threshold-voltage swaps
# (swap.tcl, apply_swaps.tcl). It reads the swapped database and the flow's
# own extraction of the routed top (eco.tcl), which changes no wire when a
# cell only changes its threshold voltage.
#
# 1. Each net with a pin over the slew limit at any corner takes an SLVT
#    driver (the same footprint and pins, so no wire changes).
# 2. What is still over the limit is repaired by the resizer, a setup miss
#    by its sizing and buffering, and hold misses by hold buffers, on the
#    same extraction.
# 3. Only new and resized cells are legalized (flow/lib/legalize_reach.tcl
#    holds every other cell), the nets whose pins changed lose their wires,
#    and the global and detailed routers route those nets alone; every other
#    wire stays as it was.
#
# The stage writes 5_6_eco_route.odb, then extracts it once more and
# reports without writing again, since extract_parasitics drops the
# detailed router's patches from the database (eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_5_swap.odb 5_1_grt_resets.sdc
source flow/lib/legalize_reach.tcl
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Routing settings and the partition taken as CORE, as in global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
set ::grt_partition [$db findMaster vrs_partition]
if { $::grt_partition eq "NULL" || [$::grt_partition getType] ne "BLOCK" } {
  utl::error FLW 940 "The partition's master vrs_partition of class BLOCK is missing."
}
proc route_as_core { args } {
  $::grt_partition setType CORE
  set failed [catch { global_route {*}$args } message]
  $::grt_partition setType BLOCK
  if { $failed } {
    error $message
  }
}

# Pins over the slew limit at any loaded corner, scan enables included as
# in the sign-off run
proc slew_violators { } {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set file $::env(RESULTS_DIR)/5_6_slew.txt
  report_check_types -max_slew -violators > $file
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set names {}
  set f [open $file]
  foreach line [split [read $f] "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] } {
      if { [lsearch -exact $names $pin] < 0 } {
        lappend names $pin
      }
    }
  }
  close $f
  return $names
}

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

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

puts "Before the repairs:"
report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set unrouted_before [unrouted $block]

# Cells and nets as routed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers
legalize::snapshot
# The resizer's cell changes need the global router's incremental mode
# (swap.tcl).
route_as_core -start_incremental

# ----------------------------------------------------------------------------
# 1. SLVT drivers for nets over the slew limit
# ----------------------------------------------------------------------------

set violators [slew_violators]
set slew_before [llength $violators]
utl::info FLW 941 "Pins over the slew limit on the extraction: $slew_before."
set swapped {}
foreach name $violators {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { [llength $net] != 1 } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if { [lsearch -exact $swapped $inst_name] >= 0
         || ![regexp {^(.*_ASAP7_75t_)L$} $master -> stem] } {
      continue
    }
    replace_cell $inst ${stem}SL
    lappend swapped $inst_name
    utl::info FLW 942 "Slew swap $inst_name $master -> ${stem}SL on net [get_full_name $net]."
  }
}
set violators [slew_violators]
utl::info FLW 943 "SLVT drivers: [llength $swapped]; pins still over the slew limit: [llength $violators]."
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# 2. Resizer repairs on the extraction
# ----------------------------------------------------------------------------

# A 5% margin on slew and capacitance against the detailed router's new
# wires, and hold to +3 ps, the swap stage's target (swap.tcl).
# The resizer sees the new nets without parasitics (EST-0027, the SPEF
# covers only the routed nets) and judges any buffer strong enough. Left to
# itself it puts delay cells on the relay station's long nets across
# partition 1, which then miss the slew limit and setup after routing. Its
# slew repair therefore takes buffers of x4 and stronger only.
set weak_buffers [get_lib_cells {HB* BUFx2_* BUFx3_*}]
if { [llength $violators] > 0 } {
  set_dont_use $weak_buffers
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 5 -cap_margin 5 -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  unset_dont_use $weak_buffers
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
# A setup miss for which the swaps found no swap is repaired by the
# resizer's sizing and buffering on the same extraction.
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_gate_cloning -verbose
}
if { [sta::worst_slack_cmd min] < 3e-12 } {
  repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning -verbose
}

# ----------------------------------------------------------------------------
# 3. Legalization of the changed cells and routing of the changed nets
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $cells_before $name] } {
    lappend changed_insts $inst
  } elseif { [dict get $cells_before $name] ne $now } {
    # A swap between LVT and SLVT keeps the footprint and its wires.
    lassign [dict get $cells_before $name] old_master old_x old_y
    lassign $now new_master new_x new_y
    if { $old_x != $new_x || $old_y != $new_y
         || [regsub {_ASAP7_75t_S?L$} $old_master {}] ne [regsub {_ASAP7_75t_S?L$} $new_master {}] } {
      lappend changed_insts $inst
    }
  }
}
set touched [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}
# Where the swaps left nothing to repair, no cell or net has changed, and
# the stage ends here: the swapped database stands, and make passes it on.
set unchanged $::env(RESULTS_DIR)/5_6_eco_route.unchanged
file delete $unchanged
if { [llength $changed_insts] == 0 && [dict size $touched] == 0 } {
  set file [open $unchanged w]
  puts $file "no pin over the slew limit, setup at or above 0 and hold at or above 3 ps after the swaps: nothing to repair"
  close $file
  utl::info FLW 933 "Nothing to repair; the swapped database stands."
  exit
}
# The detailed router can find pins without an access point on nets that
# the repairs did not touch (DRT-1231). make writes those pins from the log
# of the failed attempt of this stage, and their nets lose their wires too
# and are routed again. A reconnection of one pin marks each such net for
# the global router's incremental pass.
set access $::env(RESULTS_DIR)/5_6_eco_route.access
set reopened 0
if { [file exists $access] } {
  set stream [open $access]
  foreach name [split [read $stream] "\n"] {
    if { $name eq "" } {
      continue
    }
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $cut - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 918 "No instance for the pin $name without an access point."
    }
    set iterm [$inst findITerm [string range $name [expr { $cut + 1 }] end]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 918 "No connected pin $name."
    }
    set net [$iterm getNet]
    if { ![dict exists $touched [$net getName]] } {
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
      incr reopened
    }
  }
  close $stream
  utl::info FLW 917 "Nets of pins without an access point on an earlier attempt, routed again: $reopened."
}
set destroyed 0
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 944 "Changed cells: [llength $changed_insts]; nets routed again: [dict size $touched] ($destroyed had wires)."
route_as_core -end_incremental

set all_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt \
                -output_maze $::env(RESULTS_DIR)/maze_eco.log \
                -droute_end_iter 64 -verbose 1]
detailed_route {*}$all_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set unrouted_after [unrouted $block]
if { $unrouted_after != $unrouted_before } {
  utl::error FLW 945 "The stage left $unrouted_after nets without wires, against $unrouted_before before."
}
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_route.odb

# ----------------------------------------------------------------------------
# The result on a new extraction (the database is not written again)
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_6_eco_route.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "After the repairs and routing:"
report_worst_slack -max
report_worst_slack -min
report_tns
set violators_after [slew_violators]
set violators $violators_after
utl::info FLW 946 "Pins over the slew limit after routing: [llength $violators_after] (before the stage: $slew_before); setup [format %.2f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps, hold [format %.2f [expr { [sta::worst_slack_cmd min] * 1e12 }]] ps (before the stage: [format %.2f [expr { $setup_before * 1e12 }]] and [format %.2f [expr { $hold_before * 1e12 }]] ps)."

# The result stands only if it is no worse than the swapped database on
# setup, hold and the count of pins over the slew limit. Otherwise the
# stage marks it rejected, and make takes the swapped database.
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
set rejected $::env(RESULTS_DIR)/5_6_eco_route.rejected
file delete $rejected
if { $setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)
     || [llength $violators_after] > $slew_before } {
  set file [open $rejected w]
  puts $file "setup [expr { $setup_after * 1e12 }] ps, hold [expr { $hold_after * 1e12 }] ps, [llength $violators_after] pins over the slew limit"
  close $file
  utl::warn FLW 947 "The repaired top is worse than the swapped one; the swapped database stands."
}
