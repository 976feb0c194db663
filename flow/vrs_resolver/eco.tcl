# ============================================================================
# eco.tcl
# Timing ECO on the routed top
# ============================================================================

# Run on the detailed-routed database before fill (5_2_route.odb); it
# writes 5_4_eco.odb with its fill, from which the flow's final stage goes
# on. The timing and slews at global route parasitics were met with 10% of
# slew margin, and the extracted ones missed them: on T13's routed top the
# sign-off command read 273 pins over the slew limit at SS (worst 426 ps),
# setup -22.3 ps and hold -11.2 ps, and the flow's own extraction (OpenRCX
# with the platform's rules) read the same -22.3 and -11.2 ps. The ECO
# repairs on that extraction: electrical repair with the case analysis on
# the scan enable and test mode lifted, then setup, hold and setup, with the
# cells that were legal held in place (flow/lib/legalize_reach.tcl). Nets
# that the repair creates have no extracted parasitics until the end, hence
# the 20% slew and capacitance margin. The nets whose pins were added,
# removed or moved lose their wires and are routed again, globally and in
# detail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source flow/lib/route_constraints.tcl
source flow/lib/legalize_reach.tcl
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

# The routing settings of flow/vrs_resolver/global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.10
set ::grt_partition [[ord::get_db] findMaster vrs_partition]
proc route_as_core { args } {
  $::grt_partition setType CORE
  set failed [catch { global_route {*}$args } message]
  $::grt_partition setType BLOCK
  if { $failed } {
    error $message
  }
}

# OpenRCX annotates no corner by itself here: its SPEF is read into each.
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

eco_extract 5_4_eco_before
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# A routed top that meets every limit on the extraction needs no ECO, and
# is only filled: the incremental route below reroutes the whole top in
# detail (41 minutes on T13 at 6 threads).
unset_case_analysis [get_ports {scan_en test_mode}]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_ok [expr { [sta::worst_slack_cmd max] >= 0 }]
set hold_ok  [expr { [sta::worst_slack_cmd min] >= 0 }]
utl::info FLW 973 "ECO: $electrical slew and capacitance violations, setup [expr { $setup_ok ? "met" : "missed" }], hold [expr { $hold_ok ? "met" : "missed" }]."
# ECO_REPAIR=0 leaves the repair out and only fills, where the reroute
# would not end in time; the misses then stand in the sign-off run.
set repair 1
if { [env_var_exists_and_non_empty ECO_REPAIR] } {
  set repair $::env(ECO_REPAIR)
}
if { !$repair || ($electrical == 0 && $setup_ok && $hold_ok) } {
  utl::info FLW 974 [expr { $repair ? "ECO: nothing to repair." : "ECO: repair left out (ECO_REPAIR=0)." }]
  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Every instance's master and location, to find the nets that change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

set margin 5
if { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] } {
  set margin $::env(ECO_HOLD_MARGIN)
}
set ::env(HOLD_SLACK_MARGIN) $margin
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set pad 0
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -global -left $pad -right $pad
# A full global route gives the router its state; the routed wires stay.
pin_access
route_as_core -congestion_iterations 30
route_as_core -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 10
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Nets of new, resized or moved instances, and nets whose pin count changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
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
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]] } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "ECO: [dict size $touched] nets to route again."
route_as_core -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 972 "ECO: the design has unrouted nets."
}

eco_extract 5_4_eco
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

report_check_types -max_slew -max_capacitance -violators

# Fill, as the flow's fill stage
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
