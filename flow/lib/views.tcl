# ============================================================================
# views.tcl
# Abstract and timing view of a routed level
# ============================================================================

# One corner a session (CORNERS holds one name): with several loaded, every
# view gets the slow clock-to-output, which hides hold at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb views.sdc
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set views $::env(WORK_HOME)/views
file mkdir $views

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
