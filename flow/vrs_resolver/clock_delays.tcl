# ============================================================================
# clock_delays.tcl
# The tree builder's delay buffers out of the tree
# ============================================================================

# The tree builder's latency balance puts chains of its root buffer,
# BUFx24, in front of early branches (delaybuf_*), and the branch balance
# of clock.tcl then bypasses many of them. The installed builder offers no
# way to leave them out. Its -delay_buffer_derate flag is dropped by the
# builder's argument check, and cts::set_delay_buffer_derate 0 leaves them
# in. They are therefore removed after the tree, each one's loads moved to
# its input net, and the branch balance alone sets the latencies with delay
# cells.

namespace eval clock_delays {}

proc clock_delays::run { } {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]]
         || ![regexp {^BUF} [[$inst getMaster] getName]] } {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    if { $in_net == "NULL" || $out_net == "NULL" || [llength [$out_net getBTerms]] > 0 } {
      utl::error FLW 990 "Delay buffer [$inst getName] is not between two internal nets."
    }
    foreach iterm [$out_net getITerms] {
      if { $iterm eq $output } {
        continue
      }
      set load [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      $iterm disconnect
      [$load findITerm $mterm] connect $in_net
    }
    # One change at a time between estimates, as in the branch balance
    # (EST-0104)
    estimate_parasitics -placement
    set name [$inst getName]
    set net_name [$out_net getName]
    delete_instance [get_cells $name]
    delete_net [get_nets $net_name]
    estimate_parasitics -placement
    incr removed
  }
  utl::info FLW 991 "Tree builder's delay buffers removed: $removed."
  return $removed
}

clock_delays::run
