# ============================================================================
# clock_balance.tcl
# Delay the early branches of the top's clock tree
# ============================================================================

# The stock tree builder balances the top's gated branches against its free
# ones only coarsely, by hundreds of ps, and hold repair then fills the
# middle channel with delay cells. This step runs after the tree and before
# timing repair. It measures the clock arrival of every top register of
# clk, of the SRAMs' clock pins and of every partition's port registers at
# SS and at FF. Walking the tree from the root, a branch whose sinks all
# arrive early gets a delay cell at its input, as far as its latest sink
# allows, and a branch whose sinks all arrive late takes its clock from
# higher up the chain of plain buffers above it, as far as its earliest
# sink allows. Buffers left without a load are removed. Branches below a
# changed one wait for the next round's measurement, and the rounds end
# when nothing changes or after the last one.
#
# The target at each corner is the mean, over the four partitions, of the
# partition's clock pin arrival plus the mean arrival of its port registers
# from that pin, which the partition's views stage writes with its timing
# view (flow/lib/views.tcl). Those registers are the ones that the top's
# paths across a partition pin launch into or capture from. The view's
# max_clock_tree_path stands above their mean by the spread of the
# partition's own tree, so it is not used. The four partitions take their
# clock through equal repeaters and wires (flow/vrs_resolver/clock.tcl)
# and arrive within a few ps of each other, so their mean stands for each.
#
# Each branch takes the delay cell that leaves the smallest error at the
# worse corner. Wire keeps more of its delay at FF than cells do, so a
# branch balanced at SS alone stands early at FF against the partitions,
# whose path from the root is mostly wire. A branch that holds a register
# reaching a partition pin moves at `tight` before its target, any other at
# `early`, so that the registers that the cross-level skew check pairs with
# a partition's lie nearer to it.

namespace eval clock_balance {
  variable early   20.0 ;# ps: a branch this much before the target moves
  variable tight   10.0 ;# ps: the same for a branch reaching a partition pin
  variable late    20.0 ;# ps: no sink is pushed further past the target
  variable settle  10.0 ;# ps: nor by a delay cell, so that no bypass undoes it
  variable gain     5.0 ;# ps: the least improvement a delay cell must make
  variable rounds  16
  variable reach   50.0 ;# um from a branch's input to a driver it may move to
  # Delay cells, longest first, with their delay in ps at SS and at FF
  # driving one tree buffer's input. The BUFx2 gives the steps below an
  # HB1xp67, whose delay there is about 40 ps at SS.
  variable cells     {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  variable delays    {80.0 65.0 52.0 40.0 24.0}
  variable delays_ff {44.0 36.0 29.0 22.0 13.5}
  variable counter 0
  variable partition_reach {}
  variable reach_of {}
  variable settled [dict create]
  variable rejected [dict create]
  variable offsets [dict create]
  variable port_range [dict create]
  variable pins_of [dict create]
  variable aims [dict create]
  variable clock_cache [dict create]
}

# Mean clock arrival of a hardened block's port registers from its clock
# pin, in ps, from the file that its views stage writes beside the timing
# view of the same corner
proc clock_balance::port_mean { lib_file } {
  set path [file rootname $lib_file].clock
  if { ![file readable $path] } {
    utl::error FLW 940 "No clock arrival file $path beside the timing view $lib_file."
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^port_registers count (\d+) mean ([-0-9.eE+]+) } $text -> count value]
       || $count == 0 } {
    utl::error FLW 941 "No port register arrival in $path."
  }
  return $value
}

# Arrival of a pin at FF, in ps: the latest rise of clk there, which the
# timer's pin properties do not give per corner
proc clock_balance::arrival_ff { pin } {
  sta::redirect_string_begin
  report_arrival -scene fast $pin
  set text [sta::redirect_string_end]
  if { ![regexp {\(clk \^\) r [-0-9.eE+]+:([-0-9.eE+]+)} $text -> value] } {
    utl::error FLW 936 "No clock arrival at FF at [get_full_name $pin]: [string trim $text]"
  }
  return $value
}

proc clock_balance::pin_arrival_ff { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 942 "No pin $name."
  }
  return [arrival_ff $pin]
}

# Top registers and SRAMs that reach a partition's signal pins: the start
# points of each input pin's fan-in and the end points of each output pin's
# fan-out, through enabled arcs and up to constants, as the timer sees them
proc clock_balance::find_partition_reach { } {
  variable partition_reach
  variable reach_of
  variable pins_of
  set partition_reach [dict create]
  set reach_of [dict create]
  set pins_of [dict create]
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "vrs_partition" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [get_pins -quiet [iterm_name $iterm]]
      if { [llength $pin] != 1 } {
        continue
      }
      incr pins
      if { [$mterm getIoType] eq "INPUT" } {
        set found [get_fanin -to $pin -flat -startpoints_only]
      } else {
        set found [get_fanout -from $pin -flat -endpoints_only]
      }
      foreach other $found {
        if { ![$other is_top_level_port] } {
          # By the database's name, which escapes the brackets that the
          # timer's full name leaves bare
          set cell [[sta::sta_to_db_inst [$other instance]] getName]
          dict set partition_reach $cell 1
          dict set reach_of [$inst getName] $cell 1
          dict lappend pins_of $cell [list [$inst getName] [$mterm getName]]
        }
      }
    }
  }
  utl::info FLW 937 "Clock balance: [dict size $partition_reach] top cells reach $pins partition pins."
  if { [dict size $partition_reach] == 0 } {
    utl::error FLW 938 "Clock balance: no top register reaches a partition pin."
  }
}

# Error of a branch at the worse corner after a delay of d_ss at SS and
# d_ff at FF: how early its earliest sink or how late its latest sink
# stands against the target
proc clock_balance::branch_error { key d_ss d_ff target target_ff } {
  upvar 1 low low high high low_ff low_ff high_ff high_ff
  return [expr { max($target - ($low($key) + $d_ss), $high($key) + $d_ss - $target,
                     $target_ff - ($low_ff($key) + $d_ff), $high_ff($key) + $d_ff - $target_ff) }]
}

# Arrival of a pin at SS, in ps, by name in the database's form or as an
# OpenSTA pin
proc clock_balance::pin_arrival { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 942 "No pin $name."
  }
  return [arrival_of $pin]
}

proc clock_balance::arrival_of { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    utl::error FLW 942 "No clock arrival at [get_full_name $pin]."
  }
  return $value
}

proc clock_balance::iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driving instance terminal of the net at an input, or "" at a port
proc clock_balance::driver { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other getIoType] eq "OUTPUT" } {
      return $other
    }
  }
  return ""
}

# Clock input of a tree cell: the only input of a buffer or inverter, or a
# clock gate's CLK
proc clock_balance::clock_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ne "POWER" \
           && [[$iterm getMTerm] getSigType] ne "GROUND" } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 } {
    return ""
  }
  return [lindex $inputs 0]
}

# The net further up a chain of plain buffers above a tree cell's clock
# input that saves the most delay within the allowance, and the delay
# saved, or {"" 0} where no buffer can be skipped. Clock gates and
# inverters are never skipped, and a branch only moves onto a net that a
# plain buffer of at least its present driver's strength drives, within
# `reach` of its input. Moved onto a clock gate's or delay cell's output,
# or onto a weak or distant driver, a branch takes that driver's slew and
# arrives late.
proc clock_balance::strength { inst } {
  if { [regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> size] } {
    return $size
  }
  return 0
}

proc clock_balance::distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr { abs($ax - $bx) + abs($ay - $by) }]]
}

proc clock_balance::bypass_choice { input allowance } {
  variable reach
  set driver [driver $input]
  if { $driver eq "" } {
    return [list "" 0]
  }
  set floor [strength [$driver getInst]]
  set here [pin_arrival [iterm_name $driver]]
  set best [list "" 0]
  while { 1 } {
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    set above [clock_input $inst]
    if { $above eq "" || [$above getNet] == "NULL" || [llength [[$above getNet] getBTerms]] > 0 } {
      break
    }
    set saved [expr { $here - [pin_arrival [iterm_name $above]] }]
    if { $saved > $allowance } {
      break
    }
    set up_driver [driver $above]
    if { $up_driver eq "" || ![regexp {^BUF} [[[$up_driver getInst] getMaster] getName]]
         || [strength [$up_driver getInst]] < $floor
         || [distance [$up_driver getInst] [$input getInst]] > $reach } {
      break
    }
    set best [list [$above getNet] $saved]
    set driver [driver $above]
    if { $driver eq "" } {
      break
    }
  }
  if { [lindex $best 1] < 15.0 } {
    return [list "" 0]
  }
  return $best
}

# One round: measure, choose the branches to move, insert one delay cell in
# front of each. Returns the number of changes, cells taken out again included.
proc clock_balance::round { target target_ff partition_mean partition_mean_ff } {
  variable early
  variable tight
  variable late
  variable gain
  variable cells
  variable delays
  variable delays_ff
  variable counter
  variable partition_reach
  variable settle
  variable settled
  variable rejected

  set block [ord::get_db_block]
  # Sinks: top registers on clk, the SRAMs' clock pins, and the partitions'
  # flops behind theirs
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm eq "" || $iterm == "NULL" } {
      utl::error FLW 942 "No database pin for register clock pin [get_full_name $pin]."
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [shift [iterm_name $iterm]] shift_ss shift_ff
    lappend sinks [list $iterm [expr { [arrival_of $pin] + $shift_ss }] \
                     [expr { [arrival_ff $pin] + $shift_ff }] 0 \
                     [dict exists $partition_reach [[$iterm getInst] getName]]]
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [$inst findITerm clk]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 947 "Macro [$inst getName] has no connected clk pin."
    }
    lassign [shift [iterm_name $iterm]] shift_ss shift_ff
    set value [expr { [pin_arrival [iterm_name $iterm]] + $shift_ss }]
    set value_ff [expr { [pin_arrival_ff [iterm_name $iterm]] + $shift_ff }]
    set partition 0
    if { [[$inst getMaster] getName] eq "vrs_partition" } {
      set value [expr { $value + $partition_mean }]
      set value_ff [expr { $value_ff + $partition_mean_ff }]
      set partition 1
    }
    lappend sinks [list $iterm $value $value_ff $partition \
                     [dict exists $partition_reach [$inst getName]]]
  }

  # Walk each sink up the tree; every tree cell collects its sinks' range
  array set low {}
  array set high {}
  array set low_ff {}
  array set high_ff {}
  array set reaches {}
  array set parent {}
  array set children {}
  array set node {}
  array set is_root {}
  array set covers {}
  foreach sink $sinks {
    lassign $sink iterm value value_ff partition reaching
    set here ""
    set driver [driver $iterm]
    while { $driver ne "" } {
      set inst [$driver getInst]
      set input [clock_input $inst]
      if { $input eq "" } {
        break
      }
      set key [$inst getName]
      if { $partition } {
        set covers($key) 1
      }
      if { $reaching } {
        set reaches($key) 1
      }
      if { ![info exists low($key)] } {
        set low($key) $value
        set high($key) $value
        set low_ff($key) $value_ff
        set high_ff($key) $value_ff
        set node($key) $input
      } else {
        set low($key)  [expr { min($low($key), $value) }]
        set high($key) [expr { max($high($key), $value) }]
        set low_ff($key)  [expr { min($low_ff($key), $value_ff) }]
        set high_ff($key) [expr { max($high_ff($key), $value_ff) }]
      }
      if { $here ne "" && ![info exists parent($here)] } {
        set parent($here) $key
        lappend children($key) $here
      }
      set here $key
      set driver [driver $input]
    }
    if { $here ne "" } {
      set is_root($here) 1
    }
  }

  # Top down. A branch whose sinks all arrive late takes its clock from
  # further up a chain of buffers above it, by as much as its earliest sink
  # allows. A branch whose earliest sink arrives early at either corner
  # takes the delay cell that leaves the smallest error at the worse
  # corner, as far as its latest sink allows at both. The branches below a
  # changed one wait for the next round's measurement.
  set moves {}
  set bypasses {}
  set queue {}
  foreach key [array names is_root] {
    lappend queue [list $key 0.0]
  }
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] key shift
    set queue [lrange $queue 1 end]
    set need [expr { max($target - ($low($key) + $shift), $target_ff - ($low_ff($key) + $shift)) }]
    set excess [expr { $low($key) + $shift - ($target + $late) }]
    set tolerance [expr { [info exists reaches($key)] ? $tight : $early }]
    if { $need >= $tolerance && ![dict exists $settled $key] } {
      # No branch that holds a partition is delayed, since that moves the
      # target with it. Another branch takes a delay cell only as far as
      # `settle` past the target, short of the bypass's `late`, so that no
      # bypass undoes it in the next round. A branch that is bypassed past
      # a delay cell of the balance takes none again.
      set allowed [expr { [info exists covers($key)] ? 0.0 : $settle }]
      set best ""
      set best_error [branch_error $key 0.0 0.0 $target $target_ff]
      foreach cell $cells delay $delays delay_ff $delays_ff {
        # A cell that its measured delay ruled out, and any larger one
        if { [dict exists $rejected $key]
             && [lsearch $cells $cell] <= [lsearch $cells [dict get $rejected $key]] } {
          continue
        }
        if { $high($key) + $delay > $target + $allowed
             || $high_ff($key) + $delay_ff > $target_ff + $allowed } {
          continue
        }
        set value [branch_error $key $delay $delay_ff $target $target_ff]
        if { $value < $best_error - $gain && ($best eq "" || $value < $best_value) } {
          set best $cell
          set best_value $value
        }
      }
      if { $best ne "" } {
        lappend moves [list $key $best]
        continue
      }
    } elseif { $excess > 0 } {
      lassign [bypass_choice $node($key) [expr { $excess + $late }]] net saved
      if { $net ne "" } {
        lappend bypasses [list $key $net $saved]
        continue
      }
    }
    if { [info exists children($key)] } {
      foreach child $children($key) {
        lappend queue [list $child $shift]
      }
    }
  }

  # The pin moves in the database; unloaded buffers go through the timer's
  # network commands. Both ways keep the parasitics in step, while odb's
  # own destroy, or the timer's connect_pin, left them inconsistent
  # (EST-0104).
  foreach bypass $bypasses {
    lassign $bypass key net saved
    set input $node($key)
    set old_driver [driver $input]
    $input disconnect
    $input connect $net
    # Several moves between two estimates left the parasitics inconsistent
    # (EST-0104); one at a time they are not.
    estimate_parasitics -placement
    utl::info FLW 951 [format "Clock balance: %s moved up by %.1f ps." [iterm_name $input] $saved]
    # Buffers left with no load go, up the chain
    while { $old_driver ne "" } {
      set inst [$old_driver getInst]
      set out_net [$old_driver getNet]
      if { [llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0 } {
        break
      }
      set above [clock_input $inst]
      set next [driver $above]
      set name [$inst getName]
      set net_name [$out_net getName]
      if { [string match clock_balance_* $name] } {
        dict set settled $key 1
      }
      delete_instance [get_cells $name]
      delete_net [get_nets $net_name]
      estimate_parasitics -placement
      utl::info FLW 952 "Clock balance: unloaded $name removed."
      set old_driver $next
    }
  }

  set inserted 0
  set placed {}
  foreach move $moves {
    lassign $move key cell
    set input $node($key)
    set inst [$input getInst]
    lassign [$inst getLocation] x y
    incr counter
    insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $input]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$counter -net_name clock_balance_net_$counter
    lappend placed [list $key $cell [[driver $input] getInst]]
    incr inserted
  }

  # The table's delays are a guess, and a cell driving a tree buffer's
  # input and its wire can take twice as long. Each inserted cell's delay
  # is therefore measured at both corners. A cell that does not leave its
  # branch nearer its target by `gain` at the worse corner, or that takes a
  # sink past the allowance, is taken out again, and the branch may then
  # take only a smaller cell.
  if { [llength $placed] > 0 } {
    estimate_parasitics -placement
  }
  foreach entry $placed {
    lassign $entry key cell buffer
    set in [iterm_name [clock_input $buffer]]
    set out ""
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } {
        set out $iterm
      }
    }
    set d_ss [expr { [pin_arrival [iterm_name $out]] - [pin_arrival $in] }]
    set d_ff [expr { [pin_arrival_ff [iterm_name $out]] - [pin_arrival_ff $in] }]
    set allowed [expr { [info exists covers($key)] ? 0.0 : $settle }]
    set before [branch_error $key 0.0 0.0 $target $target_ff]
    set after [branch_error $key $d_ss $d_ff $target $target_ff]
    if { $after < $before - $gain && $high($key) + $d_ss <= $target + $allowed
         && $high_ff($key) + $d_ff <= $target_ff + $allowed } {
      continue
    }
    dict set rejected $key $cell
    remove_cell $buffer
    utl::info FLW 920 [format "Clock balance: %s at %s took %.1f ps at SS and %.1f ps at FF, and was taken out." \
                         $cell [iterm_name $node($key)] $d_ss $d_ff]
  }
  # A cell taken out counts as a change: its branch may take a smaller cell
  # in the next round.
  return [expr { $inserted + [llength $bypasses] }]
}

# A delay cell out again: its loads back on its input's net
proc clock_balance::remove_cell { buffer } {
  set source [[clock_input $buffer] getNet]
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      set out_net [$iterm getNet]
    }
  }
  foreach iterm [$out_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $source
      estimate_parasitics -placement
    }
  }
  set name [$buffer getName]
  set net_name [$out_net getName]
  delete_instance [get_cells $name]
  delete_net [get_nets $net_name]
  estimate_parasitics -placement
}

# Partition targets at both corners: a list of {name ss ff}, each the
# partition's clock pin arrival plus its port registers' mean arrival
proc clock_balance::partition_targets { mean mean_ff } {
  set block [ord::get_db_block]
  set result {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "vrs_partition" } {
      set name [iterm_name [$inst findITerm clk]]
      lassign [offset $name] shift_ss shift_ff
      lappend result [list [$inst getName] [expr { [pin_arrival $name] + $shift_ss + $mean }] \
                        [expr { [pin_arrival_ff $name] + $shift_ff + $mean_ff }]]
    }
  }
  if { [llength $result] != 4 } {
    utl::error FLW 943 "Expected 4 partitions, found [llength $result]."
  }
  return $result
}

proc clock_balance::mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc clock_balance::targets { mean mean_ff } {
  set values {}
  set values_ff {}
  foreach entry [partition_targets $mean $mean_ff] {
    lassign $entry name value value_ff
    lappend values $value
    lappend values_ff $value_ff
    utl::info FLW 939 [format "Clock balance: %s port registers at %.1f ps at SS, %.1f ps at FF." \
                         $name $value $value_ff]
  }
  return [list [mean_of $values] [mean_of $values_ff]]
}

proc clock_balance::rounds { target target_ff mean mean_ff } {
  variable rounds
  set total 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set inserted [round $target $target_ff $mean $mean_ff]
    utl::info FLW 945 "Clock balance round $round: $inserted changes."
    incr total $inserted
    if { $inserted == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  return $total
}

proc clock_balance::run { lib_file lib_file_ff } {
  set mean [port_mean $lib_file]
  set mean_ff [port_mean $lib_file_ff]
  find_partition_reach
  read_ranges $lib_file $lib_file_ff
  lassign [targets $mean $mean_ff] target target_ff
  set_aims $target $target_ff
  utl::info FLW 944 [format "Clock balance: partition port registers' mean arrival %.1f ps at SS and %.1f ps at FF from the pin, target %.1f ps and %.1f ps." \
                       $mean $mean_ff $target $target_ff]
  set total [rounds $target $target_ff $mean $mean_ff]

  # Partitions later where the top's latest registers stand past the target
  if { [centre $target $target_ff $mean $mean_ff] } {
    estimate_parasitics -placement
    lassign [targets $mean $mean_ff] target target_ff
    set_aims $target $target_ff
    utl::info FLW 944 [format "Clock balance: new target %.1f ps at SS and %.1f ps at FF." $target $target_ff]
    incr total 4
    incr total [rounds $target $target_ff $mean $mean_ff]
  }
  utl::info FLW 946 "Clock balance: $total changes in all."
  return $total
}

# Global route corrections
# The tree is balanced at placement parasitics, which estimate each clock
# wire along a Steiner tree on M5. Global routing takes the partitions'
# clock wires and the top's leaf nets onto other layers and paths, and
# moves the top's registers 10 ps or more later against the partitions.
# One global route of the tree as built gives each sink's arrival at both
# parasitics, and the balance adds the difference to the placement figure.
# The routes are cleared again, since the global route stage routes the
# repaired database afresh.
proc clock_balance::sink_names { } {
  set names {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm ne "" && $iterm != "NULL" && ![[[$iterm getInst] getMaster] isBlock] } {
      lappend names [iterm_name $iterm]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set iterm [$inst findITerm clk]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        lappend names [iterm_name $iterm]
      }
    }
  }
  return $names
}

proc clock_balance::offset { name } {
  variable offsets
  if { [dict exists $offsets $name] } {
    return [dict get $offsets $name]
  }
  return {0.0 0.0}
}

proc clock_balance::route_offsets { } {
  variable offsets
  variable partition_reach
  set offsets [dict create]
  find_partition_reach
  set names [sink_names]
  route_as_core -allow_congestion -congestion_iterations 30
  estimate_parasitics -global_routing
  set routed [dict create]
  foreach name $names {
    dict set routed $name [list [pin_arrival $name] [pin_arrival_ff $name]]
  }
  grt::clear_route_guides
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  estimate_parasitics -placement
  foreach name $names {
    lassign [dict get $routed $name] ss ff
    dict set offsets $name [list [expr { $ss - [pin_arrival $name] }] [expr { $ff - [pin_arrival_ff $name] }]]
  }

  # Figures for the log
  set top {}
  set top_ff {}
  foreach name $names {
    set inst [string range $name 0 [expr { [string last / $name] - 1 }]]
    lassign [dict get $offsets $name] ss ff
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    if { $master eq "vrs_partition" } {
      utl::info FLW 915 [format "Clock balance: global route moves %s by %+.1f ps at SS and %+.1f ps at FF." \
                           $name $ss $ff]
    } elseif { [dict exists $partition_reach $inst] } {
      lappend top $ss
      lappend top_ff $ff
    }
  }
  if { [llength $top] == 0 } {
    utl::error FLW 916 "Clock balance: no top register reaching a partition among the sinks."
  }
  utl::info FLW 915 [format "Clock balance: global route moves %d top registers that reach a partition by %+.1f to %+.1f ps (mean %+.1f) at SS and %+.1f to %+.1f ps (mean %+.1f) at FF." \
                       [llength $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean_of $top] \
                       [tcl::mathfunc::min {*}$top_ff] [tcl::mathfunc::max {*}$top_ff] [mean_of $top_ff]]
}

# Aim of each top register that reaches a partition pin
# A partition's port registers spread over about 30 ps about their mean
# arrival, and a top register that reaches a few of them pairs with those
# alone. The partition's views stage writes the earliest and latest
# arrival of each port's registers (flow/lib/port_arrivals.tcl), and each
# such top register, or SRAM, is balanced against the middle of the range
# of every partition pin that it reaches: its arrival is shifted by the
# target less that middle, at each corner.
proc clock_balance::read_ports { lib_file } {
  set path [file rootname $lib_file].ports
  if { ![file readable $path] } {
    utl::error FLW 908 "No port arrival file $path beside the timing view $lib_file."
  }
  set stream [open $path]
  set result [dict create]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^port (\S+) count \d+ min ([-0-9.eE+]+) max ([-0-9.eE+]+)$} $line -> port low high] } {
      dict set result $port [list $low $high]
    } elseif { $line ne "" && ![string match "#*" $line] } {
      utl::error FLW 907 "Unparsed line in $path: $line"
    }
  }
  close $stream
  if { [dict size $result] == 0 } {
    utl::error FLW 907 "No port in $path."
  }
  return $result
}

proc clock_balance::read_ranges { lib_file lib_file_ff } {
  variable port_range
  set port_range [dict create ss [read_ports $lib_file] ff [read_ports $lib_file_ff]]
}

# Earliest and latest arrival of the partition registers that a top cell
# pairs with, at SS and FF, or {} where its pins reach none; with a
# partition name, of those in that partition alone
proc clock_balance::range_of { cell {only ""} } {
  variable pins_of
  variable port_range
  if { ![dict exists $pins_of $cell] } {
    return {}
  }
  set result {}
  foreach entry [dict get $pins_of $cell] {
    lassign $entry inst port
    if { ($only ne "" && $inst ne $only) || ![dict exists $port_range ss $port]
         || ![dict exists $port_range ff $port] } {
      continue
    }
    lassign [partition_clock $inst] clock clock_ff
    lassign [dict get $port_range ss $port] low high
    lassign [dict get $port_range ff $port] low_ff high_ff
    set values [list [expr { $clock + $low }] [expr { $clock + $high }] \
                  [expr { $clock_ff + $low_ff }] [expr { $clock_ff + $high_ff }]]
    if { $result eq "" } {
      set result $values
    } else {
      lassign $result a b c d
      lassign $values e f g h
      set result [list [expr { min($a, $e) }] [expr { max($b, $f) }] \
                    [expr { min($c, $g) }] [expr { max($d, $h) }]]
    }
  }
  return $result
}

# Clock pin arrival of a partition with its correction, measured once
# between two calls of clear_clocks
proc clock_balance::partition_clock { inst } {
  variable clock_cache
  if { ![dict exists $clock_cache $inst] } {
    set name $inst/clk
    lassign [offset $name] shift_ss shift_ff
    dict set clock_cache $inst [list [expr { [pin_arrival $name] + $shift_ss }] \
                                  [expr { [pin_arrival_ff $name] + $shift_ff }]]
  }
  return [dict get $clock_cache $inst]
}

proc clock_balance::clear_clocks { } {
  variable clock_cache
  set clock_cache [dict create]
}

proc clock_balance::set_aims { target target_ff } {
  variable pins_of
  variable aims
  set aims [dict create]
  clear_clocks
  set block [ord::get_db_block]
  foreach cell [dict keys $pins_of] {
    set inst [$block findInst $cell]
    if { $inst == "NULL" || [[$inst getMaster] getName] eq "vrs_partition" } {
      continue
    }
    set range [range_of $cell]
    if { $range ne "" } {
      lassign $range low high low_ff high_ff
      dict set aims $cell [list [expr { $target - ($low + $high) / 2.0 }] \
                             [expr { $target_ff - ($low_ff + $high_ff) / 2.0 }]]
    }
  }
  utl::info FLW 906 "Clock balance: [dict size $aims] top cells aimed at their partition registers."
}

# Global route correction plus aim of a sink, by its pin's database name
proc clock_balance::shift { name } {
  variable aims
  lassign [offset $name] shift_ss shift_ff
  set cell [string range $name 0 [expr { [string last / $name] - 1 }]]
  if { [dict exists $aims $cell] } {
    lassign [dict get $aims $cell] aim_ss aim_ff
    set shift_ss [expr { $shift_ss + $aim_ss }]
    set shift_ff [expr { $shift_ff + $aim_ff }]
  }
  return [list $shift_ss $shift_ff]
}

# Partition delay
# The rounds delay early branches and move late ones up their chain, but a
# branch that also holds a late sink cannot be delayed, and a late branch
# with no buffer to skip stays late. Where the top registers that reach a
# partition pin still stand later than early against their aims at either
# corner, each partition's pin buffer takes the same delay cell at its
# input, chosen so that the middle of their range meets the target with
# the smallest error at the worse corner. The target then moves with the
# partitions and the rounds run again.
proc clock_balance::centre { target target_ff mean mean_ff } {
  variable gain
  variable cells
  variable delays
  variable delays_ff
  variable partition_reach
  variable counter
  set latest ""
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm eq "" || $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock]
         || ![dict exists $partition_reach [[$iterm getInst] getName]] } {
      continue
    }
    lassign [shift [iterm_name $iterm]] shift_ss shift_ff
    set ss [expr { [arrival_of $pin] + $shift_ss }]
    set ff [expr { [arrival_ff $pin] + $shift_ff }]
    if { $latest eq "" } {
      lassign [list $ss $ff $ss $ff] latest latest_ff earliest earliest_ff
    }
    set latest [expr { max($latest, $ss) }]
    set latest_ff [expr { max($latest_ff, $ff) }]
    set earliest [expr { min($earliest, $ss) }]
    set earliest_ff [expr { min($earliest_ff, $ff) }]
  }
  set need [expr { ($latest + $earliest) / 2.0 - $target }]
  set need_ff [expr { ($latest_ff + $earliest_ff) / 2.0 - $target_ff }]
  utl::info FLW 914 [format "Clock balance: top registers reaching a partition at %+.1f to %+.1f ps at SS and %+.1f to %+.1f ps at FF from their aims." \
                       [expr { $earliest - $target }] [expr { $latest - $target }] \
                       [expr { $earliest_ff - $target_ff }] [expr { $latest_ff - $target_ff }]]
  if { max($need, $need_ff) < $gain } {
    return 0
  }
  set best ""
  set best_error [expr { max(abs($need), abs($need_ff)) }]
  foreach cell $cells delay $delays delay_ff $delays_ff {
    set error [expr { max(abs($need - $delay), abs($need_ff - $delay_ff)) }]
    if { $error < $best_error - $gain && ($best eq "" || $error < $best_value) } {
      set best $cell
      set best_value $error
    }
  }
  if { $best eq "" } {
    return 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "vrs_partition" } {
      continue
    }
    set pin_buffer [[driver [$inst findITerm clk]] getInst]
    set input [clock_input $pin_buffer]
    lassign [$pin_buffer getLocation] x y
    incr counter
    insert_buffer -buffer_cell $best -load_pins [get_pins [iterm_name $input]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$counter -net_name clock_balance_net_$counter
    utl::info FLW 913 [format "Clock balance: %s in front of %s for %.1f ps at SS and %.1f ps at FF." \
                         $best [iterm_name $input] $need $need_ff]
  }
  return 1
}

# The balance's own figure at the present parasitics, written to the log:
# for each partition, the skew of the top's registers against the partition
# registers that they pair with through its signal pins, at SS and at FF,
# the estimate of the cross-level skew check at these parasitics. Writes no
# change.
proc clock_balance::report { lib_file lib_file_ff stage } {
  variable reach_of
  find_partition_reach
  read_ranges $lib_file $lib_file_ff
  clear_clocks
  # Clock pins of the top's registers on clk, by instance
  set clock_of [dict create]
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm ne "" && $iterm != "NULL" && ![[[$iterm getInst] getMaster] isBlock] } {
      dict set clock_of [[$iterm getInst] getName] $pin
    }
  }
  set worst 0.0
  foreach name [lsort [dict keys $reach_of]] {
    set count 0
    set late 0.0
    set early 0.0
    set late_ff 0.0
    set early_ff 0.0
    set late_cell ""
    set early_cell ""
    foreach cell [dict keys [dict get $reach_of $name]] {
      set range [range_of $cell $name]
      if { ![dict exists $clock_of $cell] || $range eq "" } {
        continue
      }
      set clock [dict get $clock_of $cell]
      lassign [offset [iterm_name [lindex [sta::sta_to_db_pin $clock] 0]]] shift_ss shift_ff
      set ss [expr { [arrival_of $clock] + $shift_ss }]
      set ff [expr { [arrival_ff $clock] + $shift_ff }]
      lassign $range low high low_ff high_ff
      # Top register later than the earliest partition register, or earlier
      # than the latest
      if { $ss - $low > $late } {
        set late [expr { $ss - $low }]
        set late_cell $cell
      }
      if { $high - $ss > $early } {
        set early [expr { $high - $ss }]
        set early_cell $cell
      }
      set late_ff [expr { max($late_ff, $ff - $low_ff) }]
      set early_ff [expr { max($early_ff, $high_ff - $ff) }]
      incr count
    }
    if { $count == 0 } {
      utl::error FLW 934 "Clock balance report: no top register reaches $name."
    }
    set worst [expr { max($worst, $late, $early, $late_ff, $early_ff) }]
    utl::info FLW 933 [format "Clock balance at %s: %s, %d top registers, pairs up to %.1f ps late (%s) and %.1f ps early (%s) at SS, %.1f and %.1f ps at FF." \
                         $stage $name $count $late $late_cell $early $early_cell $late_ff $early_ff]
  }
  utl::info FLW 932 [format "Clock balance at %s: worst pair %.1f ps." $stage $worst]
  return $worst
}
