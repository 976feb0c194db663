# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source flow/lib/scan.tcl

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# scan_in       scan_out       clock  flops inverting"
foreach {domain first last} $::env(SCAN_CHAINS) {
  set ports {}
  for { set port $first } { $port <= $last } { incr port } {
    lappend ports $port
  }
  scan_stitch $domain $ports $chain_file 600
}
close $chain_file

estimate_parasitics -placement

# Cells added by the placer and the repairs get their supplies here, since
# ORFS connects them only in its final report.
global_connect
