# ============================================================================
# synth.tcl
# Synchronizer instances, listed for the scan flow
# ============================================================================

# The slang frontend gives every instance its own module, named after its
# path (vrs_sync$vrs_partition.u_x.u_sync), and flattening keeps that path
# in the register names. Scan leaves the flops under these paths alone.
set sync_file [open $::env(RESULTS_DIR)/synchronizers.txt w]
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach module [lsort $modules] {
  if { [regexp {^(vrs_sync|vrs_reset_sync)\$[^.]+\.(.+)$} $module -> kind path] } {
    puts $sync_file "$path $kind"
  }
}
close $sync_file

# A black box keeps the parameters that the frontend gave its instances, and
# OpenSTA's Verilog reader takes no parameter overrides, so they are removed.
foreach box [expr { [info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {} }] {
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [tee -q -s result.string dump t:$box]] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$box
  }
}
