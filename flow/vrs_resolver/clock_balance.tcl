# ============================================================================
# clock_balance.tcl
# Delay the early branches of the top's clock tree
# ============================================================================

# The stock tree builder balances the top's gated branches against its free
# ones only coarsely: on T8's placement the registers of one clock gate
# arrived at 415 ps and those of its clone at 607 ps, and hold missed by up to
# 419 ps before any repair (runs/routing.rst, sections 5 and 6). On T10's
# placement the relay station's gated branches, behind eight of the
# builder's delay buffers, arrived at up to 1,003 ps at SS, and hold repair
# put 2,845 delay cells in the middle channel.
#
# This step runs after the tree and before timing repair. It measures the
# clock arrival at SS of every top register of clk, of the SRAMs' clock pins
# and of every partition's port registers (the partition's clock pin plus
# their mean arrival from it, below). Walking the tree from the root, a branch
# whose sinks all arrive early gets a chain of delay cells at its input, as
# far as its latest sink allows; a branch whose sinks all arrive late takes
# its clock from higher up the chain of plain buffers above it, as far as
# its earliest sink allows, and buffers left without a load are removed.
# Branches below a changed one wait for the next round's measurement, and
# the rounds end when nothing changes or after the last one.
#
# The target at each corner is the mean, over the four partitions, of the
# partition's clock pin arrival plus the mean arrival of its port registers
# from that pin, which the partition's views stage writes at each corner
# with its timing view (flow/lib/views.tcl). Those registers are the ones
# that the top's paths across a partition pin launch into or capture from,
# and the project's cross-level skew check pairs them with the top's
# registers. The view's max_clock_tree_path stands above their mean by the
# spread of the partition's own tree (237.7 ps against 228.5 ps at SS on
# P10), and a target there put the top's registers 29.3 ps after the
# partitions' mean at SS on T21's routed top. The four partitions take their clock through
# equal repeaters and wires (flow/vrs_resolver/clock.tcl) and arrive within
# a few ps of each other, so their mean stands for each of them.

# A branch 20 ps or more before the target gets delay cells (25 ps until
# T19), so that no branch is left further early than the smallest delay
# cell.
#
# Arrivals are measured at SS and at FF, each against the target at that
# corner, and a branch takes the delay cell that leaves the
# smallest error at the worse of the two. Measured at SS alone (T20), the
# branches balanced with delay cells stood early at FF against the
# partitions, whose path from the root is mostly wire: the core reset
# synchronizer's stage2 arrived 56.4 ps before the latest flop of
# partition 3 that its part_rst_n reaches, at FF on T20's routed top.
#
# A branch that holds a register reaching a partition pin moves at 10 ps
# before its target, where another branch moves at 20 ps: on T20's routed
# top the top region's registers that capture from partition 1 stood up to
# 20 ps early under the wider tolerance, and with partition 1's own flops
# spread about their mean, u_order.alloc_valid saw -42.6 ps of skew from
# the latest of them at FF, against 30 ps. Such a branch between 10 and
# 20 ps early takes the smallest delay cell where that leaves it nearer
# its target at both corners.

namespace eval clock_balance {
  variable early   20.0 ;# ps: a branch this much before the target moves
  variable tight   10.0 ;# ps: the same for a branch reaching a partition pin
  variable late    20.0 ;# ps: no sink is pushed further past the target
  variable settle  10.0 ;# ps: nor by a delay cell, so that no bypass undoes it
  variable gain     5.0 ;# ps: the least improvement a delay cell must make
  variable rounds  16
  variable reach   50.0 ;# um from a branch's input to a driver it may move to
  variable cells   {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
  variable delays  {60.0 45.0 32.0 20.0} ;# ps at SS, light load
  # ps at FF, light load: the kit's FF Liberty gives about 0.56 of the SS
  # delay for each of these cells at 10 ps of input slew and 11.5 fF
  variable delays_ff {34.0 26.0 18.0 11.0}
  variable counter 0
  variable partition_reach {}
  variable reach_of {}
  variable settled [dict create]
  variable rejected [dict create]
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
  set partition_reach [dict create]
  set reach_of [dict create]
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
# saved; {"" 0} where no buffer can be skipped. Clock gates and inverters
# are never skipped, and a branch only moves onto a net that a plain
# buffer drives: moved onto a clock gate's output or a delay cell's, a
# branch 106 um away left an ICGx1 and an HB2xp67 with 448 ps and 285 ps of
# slew at SS at global route, and the branch's registers 200 ps late
# (run T13).
#
# A branch also moves only onto a net whose driver is at least as strong as
# its present one. On the tree stage of the RTL of cb5e4c2, moved onto the
# net of the BUFx5 that repair put on the clock port's wire, the root
# repeater of partitions 2 and 3 and six other branches shared that buffer,
# and the repeater's input read 204.5 ps of slew at SS, 75 ps of arrival
# after partitions 0 and 1.
proc clock_balance::strength { inst } {
  if { [regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> size] } {
    return $size
  }
  return 0
}

#
# And it moves only onto a net whose driver stands within `reach` of the
# branch's input: bypassing the root repeater of partitions 2 and 3, their
# pin buffers took the root's net 230 um away, with 406 ps of slew at SS.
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
    lappend sinks [list $iterm [arrival_of $pin] [arrival_ff $pin] 0 \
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
    set value [pin_arrival [iterm_name $iterm]]
    set value_ff [pin_arrival_ff [iterm_name $iterm]]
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
      # No partition is pushed past the target: delaying the branch that
      # holds the latest one, the tree's root, moved the whole tree 20 ps
      # later, partitions included, at the tree stage of cb5e4c2's RTL.
      # Another branch takes a delay cell only as far as `settle` past the
      # target, short of the bypass's `late`: on the first tree stage with
      # both corners, cells chosen up to `late` came out a few ps longer
      # than their light-load delay, the branches were bypassed past them
      # in the next round and delayed again in the one after. A branch that
      # is bypassed past a delay cell of the balance takes none again.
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

  # The light-load delays above are a guess. Driving a tree buffer's input
  # and its wire, an HB1xp67 took 41.9 ps at SS and 22.7 ps at FF, and an
  # HB4xp67 81.1 ps and 44.1 ps (T22's first tree stage at placement
  # parasitics), which left branches up to 30 ps past the target. Each
  # inserted cell's delay is therefore measured at both corners. A cell that
  # does not leave its branch nearer its target by `gain` at the worse
  # corner, or that takes a sink past the allowance, is taken out again,
  # and the branch may then take only a smaller cell.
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
      lappend result [list [$inst getName] [expr { [pin_arrival $name] + $mean }] \
                        [expr { [pin_arrival_ff $name] + $mean_ff }]]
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

proc clock_balance::run { lib_file lib_file_ff } {
  variable rounds
  set mean [port_mean $lib_file]
  set mean_ff [port_mean $lib_file_ff]
  find_partition_reach
  set values {}
  set values_ff {}
  foreach entry [partition_targets $mean $mean_ff] {
    lassign $entry name value value_ff
    lappend values $value
    lappend values_ff $value_ff
    utl::info FLW 939 [format "Clock balance: %s port registers at %.1f ps at SS, %.1f ps at FF." \
                         $name $value $value_ff]
  }
  set target [mean_of $values]
  set target_ff [mean_of $values_ff]
  utl::info FLW 944 [format "Clock balance: partition port registers' mean arrival %.1f ps at SS and %.1f ps at FF from the pin, target %.1f ps and %.1f ps." \
                       $mean $mean_ff $target $target_ff]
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
  utl::info FLW 946 "Clock balance: $total changes in all."
  return $total
}

# The balance's own figure at the present parasitics, written to the log:
# for each partition, the clock arrival of every top register that reaches
# its signal pins less the partition's target at SS and at FF (the proxy of
# the cross-level skew check, without the spread of the partition's own
# registers about their mean). Writes no change.
proc clock_balance::report { lib_file lib_file_ff stage } {
  variable reach_of
  set mean [port_mean $lib_file]
  set mean_ff [port_mean $lib_file_ff]
  find_partition_reach
  # Clock pins of the top's registers on clk, by instance
  set clock_of [dict create]
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm ne "" && $iterm != "NULL" && ![[[$iterm getInst] getMaster] isBlock] } {
      dict set clock_of [[$iterm getInst] getName] $pin
    }
  }
  set worst 0.0
  foreach entry [partition_targets $mean $mean_ff] {
    lassign $entry name value value_ff
    set low ""
    foreach cell [dict keys [dict get $reach_of $name]] {
      if { ![dict exists $clock_of $cell] } {
        continue
      }
      set clock [dict get $clock_of $cell]
      set ss [expr { [arrival_of $clock] - $value }]
      set ff [expr { [arrival_ff $clock] - $value_ff }]
      if { $low eq "" } {
        lassign [list $ss $ss $ff $ff 0] low high low_ff high_ff count
      }
      set low [expr { min($low, $ss) }]
      set high [expr { max($high, $ss) }]
      set low_ff [expr { min($low_ff, $ff) }]
      set high_ff [expr { max($high_ff, $ff) }]
      incr count
    }
    if { $low eq "" } {
      utl::error FLW 934 "Clock balance report: no top register reaches $name."
    }
    set worst [expr { max($worst, abs($low), abs($high), abs($low_ff), abs($high_ff)) }]
    utl::info FLW 933 [format "Clock balance at %s: %s, %d top registers, %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF." \
                         $stage $name $count $low $high $low_ff $high_ff]
  }
  utl::info FLW 932 [format "Clock balance at %s: worst %.1f ps." $stage $worst]
  return $worst
}
