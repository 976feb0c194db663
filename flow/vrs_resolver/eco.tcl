# ============================================================================
# eco.tcl
# Timing and slews of the routed top on the flow's own extraction
# ============================================================================

# Run on the routed and filled database (5_route.odb) by 'make top-eco',
# ahead of the swaps (swap.tcl) and the repairs (eco_route.tcl), which read
# its SPEF. It writes no database. Timing and slews met at global route
# parasitics can miss on the extracted ones. The flow's own extraction
# (OpenRCX with the platform's rules, as the final report uses it) agrees
# with the sign-off command on setup and hold.
#
# It repairs nothing itself. extract_parasitics drops the detailed router's
# patches from the database, and a database written after it fails sign-off
# with M2 minimum-area and corner-spacing violations and wires missing from
# the GDS. The swaps and repairs therefore run in sessions of their own, and
# only the nets that a repair changed are routed again, since a detailed
# route over the whole die takes far too long.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/lib/route_constraints.tcl
set_propagated_clock [all_clocks]

# The technology LEF gives the cut layers no resistance, which OpenRCX
# would take as zero, so they get the platform's values (setRC.tcl).
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}

# OpenRCX annotates no corner by itself here, so its SPEF is read into each.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

report_worst_slack -max
report_worst_slack -min
report_tns

# Slews of the scan enable's tree count too, as in the sign-off run
unset_case_analysis [get_ports {scan_en test_mode}]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_ok [expr { [sta::worst_slack_cmd max] >= 0 }]
set hold_ok  [expr { [sta::worst_slack_cmd min] >= 0 }]
utl::info FLW 973 "Extraction: $electrical slew and capacitance violations, setup [expr { $setup_ok ? "met" : "missed" }], hold [expr { $hold_ok ? "met" : "missed" }]."
