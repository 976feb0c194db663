# ============================================================================
# eco.tcl
# Timing and slews of the routed top on the flow's own extraction
# ============================================================================

# Run on the routed and filled database (5_route.odb) by 'make top-eco',
# ahead of the swaps (swap.tcl), which read its SPEF; it writes no
# database. The timing and slews at global route parasitics were met with
# 10% of slew margin, and the extracted ones missed them: on T13's routed
# top the sign-off command read 273 pins over the slew limit at SS (worst
# 426 ps), setup -22.3 ps and hold -11.2 ps, and the flow's own extraction
# (OpenRCX with the platform's rules, as the final report uses it) read the
# same -22.3 and -11.2 ps.
#
# It repairs nothing itself. A repair here was tried in run T14 and taken out:
# extract_parasitics drops the detailed router's patches from the database,
# so a database written after it lost them, and the sign-off run found
# 12,483 M2 minimum-area and 5,322 corner-spacing violations and two wires
# missing from the GDS (runs/routing.rst, section 12). A repair in a session
# of its own on this SPEF was tried next on T14: it made 29 cells and
# routed their 57 nets again, but the detailed router's first round took
# 36 minutes at four threads over the whole die and left 1,009 violations,
# and its second went at the same pace. The flow repairs at global route
# with margins instead, and the routed top takes threshold-voltage swaps
# alone, which change no wire (swap.tcl, runs/routing.rst, section 13).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/lib/route_constraints.tcl
set_propagated_clock [all_clocks]

# The technology LEF gives the cut layers no resistance, which OpenRCX
# would then take as zero: they get the platform's values (setRC.tcl).
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}

# OpenRCX annotates no corner by itself here: its SPEF is read into each.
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
