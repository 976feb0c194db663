# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock branch once the tree is built
# ============================================================================

# Chains are stitched by location after global placement (scan_stitch.tcl),
# before any clock tree exists. Neighbouring flops then often hang on
# different branches of the tree, and a shift path from a flop clocked early
# to one clocked late misses hold by the skew between them. At the top, hold
# repair asked for 900 delay cells on the scan inputs of the relay station
# alone, in a channel with room for fewer (run T10).
#
# Once the tree is built, each chain keeps its flops, its length and so its
# inversion, and takes them in a new order: the flops of one leaf clock net
# together, in their stitched order, and the leaf nets from the latest
# arrival to the earliest, so that each shift path between two leaf nets
# runs from a later clock to an earlier one.

source flow/lib/scan.tcl

# The chain from scan_in[port] to scan_out[port], as segments of flops
# joined QN to SI with no cell between. Placement's repair may have put
# buffers on a long link; a segment ends there. Each segment is
# {input_net flops next_pin}: the net that feeds its first SI, its flops in
# order, and the pin that its last QN drives onward in the chain (a
# buffer's input or the scan output).
proc scan_chain_segments { port } {
  set sink [scan_output_sink "scan_out\[$port\]"]
  set net [scan_input_net "scan_in\[$port\]"]
  set segments {}
  set input $net
  set flops {}
  set total 0
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI"
           && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]] } {
        set next [$iterm getInst]
      }
    }
    if { $next ne "" } {
      if { [llength $flops] == 0 } {
        set input $net
      }
      lappend flops $next
      incr total
      set net [[$next findITerm QN] getNet]
      if { $net == "NULL" || $total > 10000 } {
        utl::error FLW 960 "scan_in\[$port\]: the chain breaks after $total flops."
      }
      continue
    }
    # No scan input here: the chain ends, or goes on through buffers
    set onward [scan_chain_onward $net $sink]
    if { $onward eq "" } {
      utl::error FLW 961 "scan_in\[$port\]: the chain stops after $total flops."
    }
    lassign $onward pin net
    if { [llength $flops] > 0 } {
      lappend segments [list $input $flops $pin]
      set flops {}
    }
    if { $net eq "" } {
      break
    }
  }
  return $segments
}

# From a net without a scan input: {sink ""} where the scan output takes
# it, or {buffer_input net} for the buffers that lead to a scan input; ""
# if neither. A buffer on the way may also drive the flop's functional
# loads, so every branch is searched.
proc scan_chain_onward { net sink } {
  if { [$sink getNet] == $net } {
    return [list $sink ""]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match "BUF*" [[$inst getMaster] getName]] } {
      continue
    }
    set far [scan_chain_reach [[scan_output_iterm $inst] getNet] $sink 64]
    if { $far ne "" } {
      return [list $iterm $far]
    }
  }
  return ""
}

# The net with the next scan input, or the scan output's net, reached from
# a net through buffers alone; "" if none within the depth.
proc scan_chain_reach { net sink depth } {
  if { $net == "NULL" || $depth == 0 } {
    return ""
  }
  if { [$sink getNet] == $net } {
    return $net
  }
  foreach other [$net getITerms] {
    if { [[$other getMTerm] getName] eq "SI"
         && [string match "SDFH*" [[[$other getInst] getMaster] getName]] } {
      return $net
    }
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { [$other isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
      set far [scan_chain_reach [[scan_output_iterm $inst] getNet] $sink [expr { $depth - 1 }]]
      if { $far ne "" } {
        return $far
      }
    }
  }
  return ""
}

proc scan_reorder_by_clock { domain first last } {
  set moved 0
  for { set port $first } { $port <= $last } { incr port } {
    set segments [scan_chain_segments $port]
    set sink [scan_output_sink "scan_out\[$port\]"]
    set leaves 0
    set length 0
    foreach segment $segments {
      lassign $segment start flops onward
      incr length [llength $flops]

      # A segment that goes on through buffers keeps its last flop, since
      # those buffers may also carry that flop's functional output
      set kept ""
      if { $onward != $sink } {
        set kept [lindex $flops end]
        set flops [lrange $flops 0 end-1]
      }

      # Leaf clock nets in order of first appearance, each with its flops
      # and their mean clock arrival at SS
      set groups [dict create]
      foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
          utl::error FLW 962 "No clock arrival at [$inst getName]/CLK."
        }
        dict lappend groups $leaf [list $inst $arrival]
      }
      incr leaves [dict size $groups]
      set order {}
      dict for {leaf members} $groups {
        set sum 0.0
        foreach member $members {
          set sum [expr { $sum + [lindex $member 1] }]
        }
        lappend order [list $leaf [expr { $sum / [llength $members] }]]
      }
      # lsort is a merge sort, so leaf nets of equal arrival keep their order
      set order [lsort -real -decreasing -index 1 $order]

      set net $start
      set count 0
      foreach group $order {
        foreach member [dict get $groups [lindex $group 0]] {
          set inst [lindex $member 0]
          set si [$inst findITerm SI]
          if { [$si getNet] != $net } {
            $si disconnect
            $si connect $net
            incr moved
          }
          set net [[$inst findITerm QN] getNet]
          incr count
        }
      }
      if { $count != [llength $flops] } {
        utl::error FLW 963 "scan_in\[$port\]: $count flops reordered of [llength $flops]."
      }
      if { $kept ne "" } {
        set si [$kept findITerm SI]
        if { [$si getNet] != $net } {
          $si disconnect
          $si connect $net
          incr moved
        }
      } elseif { [$onward getNet] != $net } {
        $onward disconnect
        $onward connect $net
      }
    }
    utl::info FLW 964 "Scan: $domain chain $port, $length flops in [llength $segments] segments on $leaves leaf clock nets."
  }
  return $moved
}
