# ============================================================================
# report.tcl
# Placement figures of one level at SS and FF
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
if { $stage eq "place" } {
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
} else {
  # The flow's written constraints have lost the mean-arrival reference of
  # the port budgets, so the committed ones are read against the tree.
  load_design 6_final.odb 6_final.sdc
  set ::clock_tree_built 1
  read_sdc constraints/$::env(DESIGN_NAME).sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

set block [ord::get_db_block]
set out [open $::env(WORK_HOME)/${stage}_report.txt w]

proc line { channel label value } {
  puts $channel [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}

proc um2 { box } {
  return [expr { [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}

# ----------------------------------------------------------------------------
# Cells and areas
# ----------------------------------------------------------------------------

set counts [dict create cells 0 macros 0 blocks 0 taps 0 flops 0 sync_flops 0 \
  buffers 0 slvt 0 clock_gates 0]
set areas [dict create cells 0.0 macros 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  # Fill and decap are left out, as in the sign-off placement figures
  if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* $name] } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    dict incr counts [expr { [string match fakeram* $name] ? "macros" : "blocks" }]
    dict set areas macros [expr { [dict get $areas macros] + $area }]
  } elseif { [string match TAPCELL* $name] } {
    dict incr counts taps
    dict set areas taps [expr { [dict get $areas taps] + $area }]
  } else {
    dict incr counts cells
    dict set areas cells [expr { [dict get $areas cells] + $area }]
    if { [string match SDFH* $name] } { dict incr counts flops }
    if { [string match DFF* $name] } { dict incr counts sync_flops }
    if { [regexp {^(BUF|HB)} $name] } { dict incr counts buffers }
    if { [string match ICG* $name] } { dict incr counts clock_gates }
    if { [string match *_SL $name] } { dict incr counts slvt }
  }
}
set core_area [um2 [$block getCoreArea]]
set block_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]] } {
    set master [$inst getMaster]
    set block_area [expr { $block_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set die [$block getDieArea]
set used [expr { [dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps] }]

line $out "die (um)" [format "%.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
line $out "core area (um2)" [format "%.1f" $core_area]
line $out "placed cells" [dict get $counts cells]
line $out "  scan flops" [dict get $counts flops]
line $out "  other flops" [dict get $counts sync_flops]
line $out "  clock gates" [dict get $counts clock_gates]
line $out "  buffers" [dict get $counts buffers]
line $out "  SLVT cells" [format "%d (%.1f%%)" [dict get $counts slvt] \
  [expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }]]
line $out "tap cells" [dict get $counts taps]
line $out "SRAM macros" [dict get $counts macros]
line $out "hardened blocks" [dict get $counts blocks]
line $out "cell area (um2)" [format "%.1f" [dict get $areas cells]]
line $out "macro area (um2)" [format "%.1f" [dict get $areas macros]]
line $out "utilization (%)" [format "%.1f" [expr { 100.0 * $used / $core_area }]]
if { $block_area > 0 } {
  line $out "  outside blocks (%)" [format "%.1f" \
    [expr { 100.0 * ($used - $block_area) / ($core_area - $block_area) }]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc worst { scene min_max } {
  return [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $min_max] 1]
}

proc total { scene min_max } {
  return [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] 1]
}

line $out "setup WNS slow (ps)" [worst slow max]
line $out "setup TNS slow (ps)" [total slow max]
line $out "hold WNS slow (ps)" [worst slow min]
line $out "hold WNS fast (ps)" [worst fast min]
line $out "hold TNS fast (ps)" [total fast min]
close $out

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(WORK_HOME)/${stage}_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 1 >> $::env(WORK_HOME)/${stage}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -fields {fanout cap slew} -digits 1 >> $::env(WORK_HOME)/${stage}_paths.txt
