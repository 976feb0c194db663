# ============================================================================
# check_targets.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

# Run in openroad with LEVEL, ODB, SETTINGS, CHAINS, SYNCHRONIZERS and, for a
# legalized database, LEGALIZED=1 set. SETTINGS holds the flow's variables as
# 'NAME: value' lines.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {
  vrs_partition {
    utilization      54.0
    utilization_band 3.0
    top_layer        M5
    supply_layers    {M1 M2 M3 M4 M5}
    supply_pin_layer M5
    chains           8
    chain_domains    {clk}
    keepouts {
      fakeram7_128x64 {1.0 0.54}
    }
    edges {
      north {bc_* credit_out cpl_* cfg_* ev_* clk rst_n scan_* test_mode}
      south {rop_wr_* rop_rt_*}
    }
  }
  vrs_resolver {
    top_layer        M7
    supply_layers    {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    grid_layers      {M8 M9}
    chains           11
    chain_domains    {clk pclk}
    channel_max      10.0
    centre_ports     {clk rst_n}
    keepouts {
      fakeram7_256x32 {1.0 1.0}
      vrs_partition   {0.0 1.0}
    }
    edges {
      west  {quad_* rel_*}
      south {rop*}
      north {clk rst_n pclk presetn apb_* scan_* test_mode}
    }
  }
}

set max_chain_length 600
set slvt_share_max   25.0
set edge_tolerance   1.0
set inner_clearance  0.54

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0

proc report {verdict item text} {
  global failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-18s %s" $verdict $item $text]
}

proc stop {text} {
  puts "FAIL input              $text"
  puts "TARGETS FAIL (input)"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {LEVEL ODB SETTINGS CHAINS SYNCHRONIZERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  stop "no targets for level $level"
}
set goal [dict get $targets $level]
foreach name {ODB SETTINGS CHAINS SYNCHRONIZERS} {
  if {![file readable $::env($name)]} {
    stop "$name: cannot read $::env($name)"
  }
}

set settings {}
set stream [open $::env(SETTINGS) r]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  if {![regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*(?::|=)\s*(.*?)\s*$} $line -> key value]} {
    close $stream
    stop "$::env(SETTINGS) line $number not understood: $line"
  }
  dict set settings $key [string trim $value "'\""]
}
close $stream

proc setting {key} {
  global settings
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    stop "setting $key is missing from $::env(SETTINGS)"
  }
  return [dict get $settings $key]
}

set synchronizers {}
set stream [open $::env(SYNCHRONIZERS) r]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 2} {
    close $stream
    stop "$::env(SYNCHRONIZERS): line not understood: $line"
  }
  lappend synchronizers [lindex $line 0]
}
close $stream

set listed {}
set stream [open $::env(CHAINS) r]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  if {![regexp {^(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\S+)\s+(\d+)\s+([01])$} [string trim $line] \
          -> chain_in chain_out domain length parity]} {
    close $stream
    stop "$::env(CHAINS): line not understood: $line"
  }
  dict set listed $chain_in [list $chain_out $domain $length]
}
close $stream

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(ODB) holds no design"
}
if {[$block getName] ne $level} {
  stop "$::env(ODB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni $physical_types} {
    lappend cells $inst
  }
}
if {$unplaced > 0} {
  report FAIL placement "$unplaced instances are not placed"
} else {
  report PASS placement "[llength $cells] logic cells and [llength $macros] macros placed"
}

# Utilization: cells, taps and macros over the core, fill left out
if {[dict exists $goal utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  set target [dict get $goal utilization]
  set band [dict get $goal utilization_band]
  set text [format "%.1f%% of %.0f um2, target %.0f%% +/- %.0f" $percent $core_area $target $band]
  report [expr {abs($percent - $target) <= $band ? "PASS" : "FAIL"}] utilization $text
} else {
  report N/A utilization "not a target of this level"
}

# SLVT share of logic cells
set slvt 0
foreach inst $cells {
  if {[string match "*_SL" [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {[llength $cells] == 0} {
  report FAIL slvt_share "no logic cells"
} else {
  set share [expr {100.0 * $slvt / [llength $cells]}]
  set text [format "%.1f%% SLVT (%d of %d cells), at most %.0f%%" $share $slvt [llength $cells] $slvt_share_max]
  report [expr {$share <= $slvt_share_max ? "PASS" : "FAIL"}] slvt_share $text
}

# ----------------------------------------------------------------------------
# Macros: keep-outs and orientation
# ----------------------------------------------------------------------------

# Keep-outs: no row reaches into a macro's keep-out, and once the cells are
# legalized (LEGALIZED=1) no cell does either. A keep-out of 0 in x is
# allowed only where the macro's own abstract leaves inner_clearance free of
# pins and obstructions inside its east and west edges.
proc master_clearance {master} {
  set width [$master getWidth]
  set west $width
  set east $width
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set west [expr {min($west, [$box xMin])}]
    set east [expr {min($east, $width - [$box xMax])}]
  }
  return [list [um $west] [um $east]]
}

set keepouts [dict get $goal keepouts]
set legalized [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED) eq "1"}]
set rows_in {}
set cells_in {}
set unlisted {}
set thin {}
foreach macro $macros {
  set master [$macro getMaster]
  set name [$master getName]
  if {![dict exists $keepouts $name]} {
    lappend unlisted $name
    continue
  }
  lassign [dict get $keepouts $name] halo_x halo_y
  if {$halo_x < $inner_clearance} {
    lassign [master_clearance $master] west east
    if {$halo_x + min($west, $east) < $inner_clearance - 0.0005} {
      lappend thin "$name ([format %.3f $west] and [format %.3f $east] um free inside)"
    }
  }
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_x + 0.001}]
  set x1 [expr {[um [$box xMax]] + $halo_x - 0.001}]
  set y0 [expr {[um [$box yMin]] - $halo_y + 0.001}]
  set y1 [expr {[um [$box yMax]] + $halo_y - 0.001}]
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[um [$other xMax]] > $x0 && [um [$other xMin]] < $x1 \
          && [um [$other yMax]] > $y0 && [um [$other yMin]] < $y1} {
      lappend rows_in "[$row getName] at [$macro getName]"
    }
  }
  if {!$legalized} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {[um [$other xMax]] > $x0 && [um [$other xMin]] < $x1 \
          && [um [$other yMax]] > $y0 && [um [$other yMin]] < $y1} {
      lappend cells_in "[$inst getName] at [$macro getName]"
    }
  }
}
set text [join [lmap {name halo} $keepouts {format "%s %s um (x) and %s um (y)" $name {*}$halo}] ", "]
if {[llength $macros] == 0} {
  report FAIL keepout "no macro in the database"
} elseif {[llength $unlisted] > 0} {
  report FAIL keepout "no keep-out given for [lsort -unique $unlisted]"
} elseif {[llength $thin] > 0} {
  report FAIL keepout "a keep-out of less than $inner_clearance um in x needs that much free inside the macro: [lsort -unique $thin]"
} elseif {[llength $rows_in] > 0} {
  report FAIL keepout "[llength $rows_in] rows inside the keep-outs ($text), first [lindex $rows_in 0]"
} elseif {[llength $cells_in] > 0} {
  report FAIL keepout "[llength $cells_in] cells inside the keep-outs ($text), first [lindex $cells_in 0]"
} elseif {$legalized} {
  report PASS keepout "no row or cell within $text"
} else {
  report PASS keepout "no row within $text; cells not legalized yet, so not judged"
}

# A macro faces its logic when most of its signal pins lie on the same side
# of its centre as the cells that their nets reach.
proc facing_votes {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set toward 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set xs {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} {
        set other_box [$cell getBBox]
        lappend xs [expr {([$other_box xMin] + [$other_box xMax]) / 2.0}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_side [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 < $centre ? -1 : 1}]
    set logic_side [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] < $centre ? -1 : 1}]
    incr pins
    if {$pin_side == $logic_side} {
      incr toward
    }
  }
  return [list $toward $pins]
}

set facing {}
set orients {}
set core [$block getCoreArea]
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "vrs_partition"} {
    continue
  }
  lassign [facing_votes $macro] toward pins
  if {$pins == 0} {
    lappend facing "[$macro getName] has no connected signal pins"
  } elseif {2 * $toward <= $pins} {
    lappend facing "[$macro getName] ([$macro getOrient]) faces away from its logic ($toward of $pins pins toward it)"
  }
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set half [expr {$centre < ([$core xMin] + [$core xMax]) / 2.0 ? "west" : "east"}]
  dict lappend orients $half [$macro getOrient]
}
if {[llength $facing] > 0} {
  report FAIL macro_pins "[join $facing {; }]"
} else {
  report PASS macro_pins "most signal pins of every SRAM face the logic they connect to"
}

# The partition's two columns are mirror images of each other.
if {$level eq "vrs_partition"} {
  set mirror {R0 MY MY R0 MX R180 R180 MX}
  set west [lsort -unique [expr {[dict exists $orients west] ? [dict get $orients west] : {}}]]
  set east [lsort -unique [expr {[dict exists $orients east] ? [dict get $orients east] : {}}]]
  if {[llength $west] != 1 || [llength $east] != 1} {
    report FAIL macro_orient "columns are not uniform: west {$west}, east {$east}"
  } elseif {[dict get $mirror [lindex $west 0]] ne [lindex $east 0]} {
    report FAIL macro_orient "west column $west is not the mirror of east column $east"
  } else {
    report PASS macro_orient "west column $west, east column $east"
  }
} else {
  set turned {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "vrs_partition" && [$macro getOrient] ne "R0"} {
      lappend turned "[$macro getName] [$macro getOrient]"
    }
  }
  if {[llength $turned] > 0} {
    report FAIL macro_orient "partitions not in R0: [join $turned {, }]"
  } else {
    report PASS macro_orient "every partition in R0"
  }
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

if {[dict exists $goal channel_max]} {
  set parts {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "vrs_partition"} {
      set box [$macro getBBox]
      lappend parts [list [$macro getName] [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set parts [lsort -real -index 1 $parts]
  if {[llength $parts] != 4} {
    report FAIL channels "[llength $parts] partitions placed, 4 expected"
  } else {
    set widths {}
    set wide {}
    foreach left [lrange $parts 0 end-1] right [lrange $parts 1 end] {
      set gap [expr {[lindex $right 1] - [lindex $left 2]}]
      lappend widths [format "%.2f" $gap]
      if {$gap < 0 || $gap > [dict get $goal channel_max]} {
        lappend wide "[lindex $left 0]-[lindex $right 0] [format %.2f $gap] um"
      }
    }
    if {[llength $wide] > 0} {
      report FAIL channels "outside 0 to [dict get $goal channel_max] um: [join $wide {, }]"
    } else {
      report PASS channels "widths [join $widths {, }] um"
    }
  }
} else {
  report N/A channels "no channel between partitions at this level"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc edge_of {box} {
  global die edge_tolerance
  set near {}
  foreach {side distance} [list \
      west  [um [expr {[$box xMin] - [$die xMin]}]] \
      east  [um [expr {[$die xMax] - [$box xMax]}]] \
      south [um [expr {[$box yMin] - [$die yMin]}]] \
      north [um [expr {[$die yMax] - [$box yMax]}]]] {
    if {$distance <= $edge_tolerance} {
      lappend near $side
    }
  }
  return $near
}

set misplaced {}
set unknown {}
set high {}
set top_layer [dict get $goal top_layer]
set top_number [string range $top_layer 1 end]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} [dict get $goal edges] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend unknown $name
    continue
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend sides {*}[edge_of $box]
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > $top_number} {
        lappend high "$name on $layer"
      }
    }
  }
  if {$expected ni $sides} {
    set found [expr {[llength $sides] > 0 ? [join [lsort -unique $sides] /] : "inside"}]
    lappend misplaced "$name on $found, expected $expected"
  }
}
if {[llength $unknown] > 0} {
  report FAIL pin_sides "ports with no edge rule: [join [lrange $unknown 0 9] {, }]"
} elseif {[llength $misplaced] > 0} {
  report FAIL pin_sides "[llength $misplaced] ports off their edge, first [join [lrange $misplaced 0 4] {; }]"
} elseif {$signal_pins == 0} {
  report FAIL pin_sides "no signal ports"
} else {
  report PASS pin_sides "$signal_pins ports on their edges"
}

# Each ROP group lies under its own partition, and the clock and reset
# enter at the strip's centre.
if {$level eq "vrs_resolver"} {
  set strays {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^rop([0-3])_} [$bterm getName] -> index]} {
      continue
    }
    set part [$block findInst "u_part$index"]
    if {$part eq "NULL"} {
      lappend strays "u_part$index missing"
      break
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < [[$part getBBox] xMin] || $x > [[$part getBBox] xMax]} {
      lappend strays [$bterm getName]
    }
  }
  if {[llength $strays] > 0} {
    report FAIL rop_groups "[llength $strays] ROP pins outside their partition's span, first [lindex $strays 0]"
  } else {
    report PASS rop_groups "each ropN_* pin lies under u_partN"
  }

  set off_centre {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set reach [expr {0.1 * [$die dx]}]
  foreach name [dict get $goal centre_ports] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend off_centre "$name missing"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > $reach} {
      lappend off_centre $name
    }
  }
  if {[llength $off_centre] > 0} {
    report FAIL centre_ports "not within 10% of the strip's centre: [join $off_centre {, }]"
  } else {
    report PASS centre_ports "[join [dict get $goal centre_ports] {, }] within 10% of the centre"
  }
}

# ----------------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------------

set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne $top_layer} {
  report FAIL routing_layers "MAX_ROUTING_LAYER is $max_layer, the level routes up to $top_layer"
} elseif {[llength $high] > 0} {
  report FAIL routing_layers "pins above $top_layer: [join [lrange $high 0 4] {, }]"
} else {
  # Layers that a routed wire uses, from its encoded path
  proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
    return [lsort -unique $layers]
  }

  set wired 0
  set above {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr wired
    foreach layer [wire_layers [$net getWire]] {
      if {[string range $layer 1 end] > $top_number} {
        lappend above "[$net getName] on $layer"
      }
    }
  }
  if {[llength $above] > 0} {
    report FAIL routing_layers "signal wires above $top_layer: [join [lrange $above 0 4] {, }]"
  } elseif {$wired == 0} {
    report PASS routing_layers "MAX_ROUTING_LAYER $max_layer and pins up to $top_layer; no signal wires yet"
  } else {
    report PASS routing_layers "MAX_ROUTING_LAYER $max_layer; $wired routed nets up to $top_layer"
  }
}

set supply {}
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr supply $layer
      if {$layer ni [dict get $goal supply_layers]} {
        lappend stray "[$net getName] on $layer"
      }
    }
  }
}
set missing {}
if {[dict exists $goal grid_layers]} {
  foreach layer [dict get $goal grid_layers] {
    if {![dict exists $supply $layer]} {
      lappend missing $layer
    }
  }
}
if {[dict exists $goal supply_pin_layer]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[dict get $goal supply_pin_layer] ni $layers} {
      lappend missing "[$bterm getName] pins on [dict get $goal supply_pin_layer]"
    }
  }
}
if {[dict size $supply] == 0} {
  report FAIL supply_layers "no supply wires"
} elseif {[llength $stray] > 0} {
  report FAIL supply_layers "supply wires off the level's layers: [join [lrange [lsort -unique $stray] 0 4] {, }]"
} elseif {[llength $missing] > 0} {
  report FAIL supply_layers "missing: [join $missing {, }]"
} else {
  report PASS supply_layers "straps on [join [lsort [dict keys $supply]] { }]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

# The input port that clocks a pin, through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[string match "ICG*" [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[set input [single_input $inst]] ne ""} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# The scan inputs and output port that a net reaches through buffers
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set out [output_of $inst]
        if {$out ne ""} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc in_synchronizer {name} {
  global synchronizers
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

# At the top, scan_in[8p+k] and scan_out[8p+k] reach pins scan_in[k] and
# scan_out[k] of u_partp, through buffers at most.
proc block_pins {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] || [$pin isOutputSignal]} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

proc partition_chain {name} {
  global block chain_faults partition_chains
  regexp {^scan_in\[(\d+)\]$} $name -> bit
  set part [expr {$bit / 8}]
  set pin [expr {$bit % 8}]
  foreach {port expected} [list $name "u_part$part/scan_in\[$pin\]" \
      "scan_out\[$bit\]" "u_part$part/scan_out\[$pin\]"] {
    set bterm [$block findBTerm $port]
    set found [expr {$bterm eq "NULL" ? {} : [block_pins [$bterm getNet]]}]
    if {$found ne [list $expected]} {
      lappend chain_faults "$port reaches {$found}, not $expected"
    }
  }
  incr partition_chains
}

set partition_chains 0
set chain_faults {}
set on_chain {}
set traced {}
set longest 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_in\\\[*\\\]" $name]} {
    continue
  }
  if {![dict exists $listed $name]} {
    if {$level eq "vrs_resolver"} {
      partition_chain $name
    } else {
      lappend chain_faults "$name is not in $::env(CHAINS)"
    }
    continue
  }
  lappend traced $name
  lassign [dict get $listed $name] listed_out listed_domain listed_length
  set flops {}
  set domains {}
  set net [$bterm getNet]
  set end ""
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "$name: [llength $next] successors after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain $object]} {
      lappend chain_faults "$name: [$object getName] is on two chains or a loop"
      break
    }
    dict set on_chain $object $name
    lappend flops $object
    lappend domains [clock_port [$object findITerm CLK]]
    set net [[$object findITerm QN] getNet]
  }
  set length [llength $flops]
  set longest [expr {max($longest, $length)}]
  set domains [lsort -unique $domains]
  if {$end ne $listed_out} {
    lappend chain_faults "$name ends at {$end}, listed $listed_out"
  }
  if {$length != $listed_length} {
    lappend chain_faults "$name has $length flops, listed $listed_length"
  }
  if {max($length, $listed_length) > $max_chain_length} {
    lappend chain_faults "$name has $length flops (listed $listed_length), more than $max_chain_length"
  }
  if {[llength $domains] != 1 || [lindex $domains 0] ne $listed_domain} {
    lappend chain_faults "$name clocked by {$domains}, listed $listed_domain"
  }
  foreach inst $flops {
    if {[in_synchronizer [$inst getName]]} {
      lappend chain_faults "$name holds synchronizer flop [$inst getName]"
    }
  }
}
foreach name [dict keys $listed] {
  if {$name ni $traced} {
    lappend chain_faults "$name is listed but not a port"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [in_synchronizer [$inst getName]] && [is_scan_flop $inst]} {
    lappend chain_faults "synchronizer flop [$inst getName] is a scan flop"
  }
}

set domains_listed [lsort -unique [lmap {key value} $listed {lindex $value 1}]]
if {[dict size $listed] != [dict get $goal chains]} {
  lappend chain_faults "[dict size $listed] chains listed, [dict get $goal chains] expected"
}

# SCAN_CHAINS gives each domain's first and last scan port.
set planned {}
set plan [setting SCAN_CHAINS]
if {[llength $plan] % 3 != 0} {
  stop "SCAN_CHAINS not understood: $plan"
}
foreach {domain first last} $plan {
  if {![string is integer -strict $first] || ![string is integer -strict $last] || $last < $first} {
    stop "SCAN_CHAINS not understood: $plan"
  }
  for {set port $first} {$port <= $last} {incr port} {
    dict set planned "scan_in\[$port\]" $domain
  }
}
if {[dict size $planned] != [dict get $goal chains]} {
  lappend chain_faults "SCAN_CHAINS plans [dict size $planned] chains, [dict get $goal chains] expected"
}
dict for {name domain} $planned {
  if {![dict exists $listed $name]} {
    lappend chain_faults "$name planned in SCAN_CHAINS but not listed"
  } elseif {[lindex [dict get $listed $name] 1] ne $domain} {
    lappend chain_faults "$name listed in [lindex [dict get $listed $name] 1], planned in $domain"
  }
}
if {$domains_listed ne [lsort [dict get $goal chain_domains]]} {
  lappend chain_faults "domains {$domains_listed}, expected {[dict get $goal chain_domains]}"
}
if {[dict size $on_chain] != $scan_flops} {
  lappend chain_faults "[dict size $on_chain] of $scan_flops scan flops on a chain"
}
if {[llength $chain_faults] > 0} {
  report FAIL scan_chains "[llength $chain_faults] faults, first [join [lrange $chain_faults 0 3] {; }]"
} else {
  if {$partition_chains > 0} {
    report PASS partition_scan "$partition_chains partition chains wired to their partitions' pins"
  }
  report PASS scan_chains "[llength $traced] chains traced, $scan_flops flops, longest $longest, one domain each, no synchronizer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "TARGETS FAIL ($failures)"
  exit 1
}
puts "TARGETS PASS"
exit 0
