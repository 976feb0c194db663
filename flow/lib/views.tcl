# ============================================================================
# views.tcl
# Abstract and timing view of a placed level
# ============================================================================

# One corner a session (CORNERS holds one name): with several loaded, every
# view gets the slow clock-to-output, which hides hold at the top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb views.sdc
estimate_parasitics -placement

set corner $::env(CORNERS)
set views $::env(WORK_HOME)/views
file mkdir $views

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
