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
# and of every partition's flops (the partition's clock pin plus the clock
# tree path of its timing view). Walking the tree from the root, a branch
# whose sinks all arrive early gets a chain of delay cells at its input, as
# far as its latest sink allows; a branch whose sinks all arrive late takes
# its clock from higher up the chain of plain buffers above it, as far as
# its earliest sink allows, and buffers left without a load are removed.
# Branches below a changed one wait for the next round's measurement, and
# the rounds end when nothing changes or after the last one.
#
# The target is the latest arrival of a partition's flops, since most of the
# top's data paths start or end in a partition, and a branch can be delayed
# to any arrival but advanced only by the levels above it. Partitions 2 and 3
# take their clock through the root repeater, about 65 ps after 0 and 1.
# With the mean of the four as the target (T19 and before), 0 and 1 were
# delayed past it while 2 and 3 stayed later still, and at the tree stage of
# cb5e4c2's RTL the relay station's registers arrived 30 to 52 ps before
# partitions 2 and 3, whose paths they start and end, against 30 ps of
# cross-level skew allowed.
#
# A branch 20 ps or more before the target gets delay cells (25 ps until
# T19), so that no branch is left further early than the smallest delay
# cell.

namespace eval clock_balance {
  variable early   20.0 ;# ps: a branch this much before the target moves
  variable late    20.0 ;# ps: no sink is pushed further past the target
  variable rounds  16
  variable reach   50.0 ;# um from a branch's input to a driver it may move to
  variable cells   {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
  variable delays  {60.0 45.0 32.0 20.0} ;# ps at SS, light load
  variable counter 0
}

# Clock tree path of a hardened block's clock pin, from its slow view
proc clock_balance::view_latency { lib_file pin } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if { ![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text where] } {
    utl::error FLW 940 "No pin $pin in $lib_file."
  }
  set body [string range $text [lindex $where 0] end]
  # The first table after the pin's max_clock_tree_path is its rise delay
  set at [string first max_clock_tree_path $body]
  set next [regexp -inline -indices -start 1 {\mpin\s*\(} $body]
  if { $at < 0 || ($next ne "" && $at > [lindex $next 0 0])
       || ![regexp {values\s*\(\s*"([0-9.eE+-]+)"\s*\)} [string range $body $at end] -> value] } {
    utl::error FLW 941 "No max_clock_tree_path on pin $pin in $lib_file."
  }
  return $value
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
# front of each. Returns the number of cells inserted.
proc clock_balance::round { target partition_latency } {
  variable early
  variable late
  variable cells
  variable delays
  variable counter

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
    lappend sinks [list $iterm [arrival_of $pin] 0]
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
    set partition 0
    if { [[$inst getMaster] getName] eq "vrs_partition" } {
      set value [expr { $value + $partition_latency }]
      set partition 1
    }
    lappend sinks [list $iterm $value $partition]
  }

  # Walk each sink up the tree; every tree cell collects its sinks' range
  array set low {}
  array set high {}
  array set parent {}
  array set children {}
  array set node {}
  array set is_root {}
  array set covers {}
  foreach sink $sinks {
    lassign $sink iterm value partition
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
      if { ![info exists low($key)] } {
        set low($key) $value
        set high($key) $value
        set node($key) $input
      } else {
        set low($key)  [expr { min($low($key), $value) }]
        set high($key) [expr { max($high($key), $value) }]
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
  # allows. A branch whose sinks all arrive early is delayed by what its
  # earliest sink needs, as far as its latest sink allows. The branches
  # below a changed one wait for the next round's measurement.
  set moves {}
  set bypasses {}
  set queue {}
  foreach key [array names is_root] {
    lappend queue [list $key 0.0]
  }
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] key shift
    set queue [lrange $queue 1 end]
    set need [expr { $target - ($low($key) + $shift) }]
    set excess [expr { $low($key) + $shift - ($target + $late) }]
    if { $need >= $early } {
      # No partition is pushed past the target: delaying the branch that
      # holds the latest one, the tree's root, moved the whole tree 20 ps
      # later, partitions included, at the tree stage of cb5e4c2's RTL.
      set allowed [expr { [info exists covers($key)] ? 0.0 : $late }]
      set room [expr { $target + $allowed - ($high($key) + $shift) }]
      set move [expr { min($need, $room) }]
      if { $move >= [lindex $delays end] } {
        lappend moves [list $key $move]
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
      delete_instance [get_cells $name]
      delete_net [get_nets $net_name]
      estimate_parasitics -placement
      utl::info FLW 952 "Clock balance: unloaded $name removed."
      set old_driver $next
    }
  }

  set inserted 0
  foreach move $moves {
    lassign $move key amount
    set cell [lindex $cells end]
    foreach candidate $cells delay $delays {
      if { $delay <= $amount } {
        set cell $candidate
        break
      }
    }
    set input $node($key)
    set inst [$input getInst]
    lassign [$inst getLocation] x y
    incr counter
    insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $input]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_$counter -net_name clock_balance_net_$counter
    incr inserted
  }
  return [expr { $inserted + [llength $bypasses] }]
}

proc clock_balance::run { lib_file } {
  variable rounds
  set block [ord::get_db_block]
  set latency [view_latency $lib_file clk]
  set values {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "vrs_partition" } {
      lappend values [expr { [pin_arrival [iterm_name [$inst findITerm clk]]] + $latency }]
    }
  }
  if { [llength $values] != 4 } {
    utl::error FLW 943 "Expected 4 partitions, found [llength $values]."
  }
  set target [tcl::mathfunc::max {*}$values]
  utl::info FLW 944 [format "Clock balance: partition view latency %.1f ps, target %.1f ps." \
                       $latency $target]
  set total 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set inserted [round $target $latency]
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
