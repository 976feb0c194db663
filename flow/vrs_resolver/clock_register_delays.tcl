# ============================================================================
# clock_register_delays.tcl
# Delay cells at single registers across partition pins
# ============================================================================

# The tree stage balances whole branches, and a branch that also holds a
# late register cannot be delayed for an early one. After the first global
# route, each top register that reaches a partition pin and stands early
# against the partition registers that it pairs with, by more than `limit`
# at either corner, takes a delay cell at its own clock pin. The cell is
# the one that leaves the smallest skew at the worse corner, by the delay
# table of the branch balance (flow/vrs_resolver/clock_balance.tcl), and
# only where that gains `gain`. The choice is made at global route
# parasitics, and the cells are inserted once the routes are cleared, since
# insert_buffer on a routed database stops the router's callbacks.
proc clock_balance::register_delays { lib_file lib_file_ff limit } {
  variable cells
  variable delays
  variable delays_ff
  variable gain
  find_partition_reach
  read_ranges $lib_file $lib_file_ff
  clear_clocks
  set changes {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm eq "" || $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set range [range_of [[$iterm getInst] getName]]
    if { $range eq "" } {
      continue
    }
    lassign $range low high low_ff high_ff
    set value [arrival_of $pin]
    set value_ff [arrival_ff $pin]
    set early [expr { $high - $value }]
    set late [expr { $value - $low }]
    set early_ff [expr { $high_ff - $value_ff }]
    set late_ff [expr { $value_ff - $low_ff }]
    set before [expr { max($early, $late, $early_ff, $late_ff) }]
    if { $before <= $limit || max($early, $early_ff) <= max($late, $late_ff) } {
      continue
    }
    set best ""
    foreach cell $cells delay $delays delay_ff $delays_ff {
      set after [expr { max($early - $delay, $late + $delay, $early_ff - $delay_ff, $late_ff + $delay_ff) }]
      if { $after < $before - $gain && ($best eq "" || $after < $best_after) } {
        set best $cell
        set best_after $after
      }
    }
    if { $best ne "" } {
      lappend changes [list $iterm $best $before $best_after]
    }
  }
  return $changes
}

proc clock_balance::insert_register_delays { changes } {
  set count 0
  foreach change $changes {
    lassign $change iterm cell before after
    lassign [[$iterm getInst] getLocation] x y
    incr count
    insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $iterm]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_register_$count -net_name clock_register_net_$count
    utl::info FLW 905 [format "Clock register delay: %s at %s, skew %.1f ps, by the table %.1f ps." \
                         $cell [iterm_name $iterm] $before $after]
  }
  utl::info FLW 904 "Clock register delays: $count."
  return $count
}
