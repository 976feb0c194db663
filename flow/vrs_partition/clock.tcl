# ============================================================================
# clock.tcl
# Partition timing repair after the clock tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# committed constraints are read again once the tree exists. SDC_FILE is
# unset in this stage, and the flow's written copy has lost the mean-arrival
# reference, hence the path of the source.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock pin root
# ----------------------------------------------------------------------------

# The tree builder gives the macros and the registers a root each, both on
# the clock pin. One buffer next to the pin now drives both, so that in the
# top every path inside the partition starts behind one pin load, and the
# top's wire to the pin is common to both ends of the path. With two roots
# on the pin, flat timing at FF lost 16.5 ps of that wire's derate on a path
# that the partition alone passed (T15).
set block [ord::get_db_block]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
set pin_y [ord::dbu_to_microns [[$block getCoreArea] yMax]]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk -location [list $pin_x [expr { $pin_y - 1.5 }]] \
  -buffer_name clkbuf_pin -net_name clknet_pin
estimate_parasitics -placement

# Scan chains by leaf clock net, latest first (flow/lib/scan_reorder.tcl)
source flow/lib/scan_reorder.tcl
foreach {domain first last} $::env(SCAN_CHAINS) {
  scan_reorder_by_clock $domain $first $last
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup, hold, setup
# ----------------------------------------------------------------------------

# The scan chains join neighbouring flops with no logic between them. The
# default cap of 20% of the cells stopped the hold repair half way when the
# chains still followed placement (RSZ-0060).
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
repair_timing_helper -setup

detailed_placement
check_placement -verbose
