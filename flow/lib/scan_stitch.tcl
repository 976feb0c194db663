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

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

foreach port {scan_en test_mode} {
  scan_port_buffer $port BUFx4_ASAP7_75t_L
}
foreach {domain first last} $::env(SCAN_CHAINS) {
  for { set port $first } { $port <= $last } { incr port } {
    scan_port_buffer "scan_out\[$port\]" BUFx2_ASAP7_75t_L
  }
}

# repair_design leaves nets under case analysis alone, so the scan enable's
# fanout tree is built with the case analysis lifted, and the committed
# values are set again at once.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

estimate_parasitics -placement

# Cells added by the placer and the repairs get their supplies here, since
# ORFS connects them only in its final report.
global_connect
