# ============================================================================
# pin_orders.tcl
# Pin-order files of the top's abutting edges
# ============================================================================

# Run in openroad with OUT set to the folder that takes the files. ODB
# defaults to the routed top and EDGES to the edge rules in scripts/. RUN,
# when set, names the run of the database in the files' headers.

# Abutting edges, their neighbours and the end that offsets count from
set edges_known {
  west  {neighbour "quad arbiter (abutted)" axis y end south}
  south {neighbour "color ROP"              axis x end west}
  north {neighbour "shader array"           axis x end west}
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0

proc report {verdict item text} {
  global failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-6s %s" $verdict $item $text]
}

proc stop {text} {
  puts "FAIL input  $text"
  puts "PIN ORDERS FAIL (input)"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set odb_file   [expr {[info exists ::env(ODB)] && $::env(ODB) ne "" ? $::env(ODB) : "build/vrs_resolver/final.odb"}]
set edges_file [expr {[info exists ::env(EDGES)] && $::env(EDGES) ne "" ? $::env(EDGES) : "scripts/pin_edges.txt"}]
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  stop "OUT is not set"
}
set out $::env(OUT)
if {![file isdirectory $out] || ![file writable $out]} {
  stop "OUT: $out is not a writable folder"
}
foreach file [list $odb_file $edges_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Edge rules: edge, layers, pin count, order, port patterns
set rules {}
set stream [open $edges_file r]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 5} {
    close $stream
    stop "$edges_file line $number not understood: $line"
  }
  lassign $line edge layers pins order ports
  if {![dict exists $edges_known $edge] || [dict exists $rules $edge]
      || ![regexp {^M\d+(,M\d+)*$} $layers] || ![string is integer -strict $pins]
      || $order ni {any grouped}} {
    close $stream
    stop "$edges_file line $number not understood: $line"
  }
  dict set rules $edge [dict create layers [split $layers ,] pins $pins order $order \
                          patterns [split $ports ,]]
}
close $stream
foreach edge [dict keys $edges_known] {
  if {![dict exists $rules $edge]} {
    stop "$edges_file has no row for the $edge edge"
  }
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_file holds no design"
}
set design [$block getName]
if {$design ne "vrs_resolver"} {
  stop "$odb_file holds $design, not vrs_resolver"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# Edges that a shape reaches. A shape at a corner reaches two.
proc edges_of {box} {
  global die
  set reached {}
  if {[$box xMin] <= [$die xMin]} { lappend reached west }
  if {[$box xMax] >= [$die xMax]} { lappend reached east }
  if {[$box yMin] <= [$die yMin]} { lappend reached south }
  if {[$box yMax] >= [$die yMax]} { lappend reached north }
  return $reached
}

proc expected_edge {name} {
  global rules
  set found {}
  dict for {edge rule} $rules {
    set index 0
    foreach pattern [dict get $rule patterns] {
      if {[string match $pattern $name]} {
        dict set found $edge $index
        break
      }
      incr index
    }
  }
  return $found
}

# Supply ports are the M9 straps over the whole strip, fed from the chip
# grid's pads, and stand on no edge.
set supplies {}
set ports {}
set lines {}
foreach edge [dict keys $edges_known] {
  dict set lines $edge {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  lappend ports $name

  set found [expected_edge $name]
  if {[dict size $found] == 0} {
    report FAIL rule "$name matches no row of the edge table"
    continue
  }
  if {[dict size $found] > 1} {
    report FAIL rule "$name matches the rows of [join [dict keys $found] { and }]"
    continue
  }
  set expected [lindex [dict keys $found] 0]
  set group [dict get $found $expected]
  set layers [dict get $rules $expected layers]

  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set reached [edges_of $box]
      set where [format "(%.3f, %.3f)" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[llength $reached] == 0} {
        report FAIL edge "$name at $where reaches no edge, expected $expected"
        continue
      }
      if {[llength $reached] > 1} {
        report FAIL edge "$name at $where stands in the [join $reached -] corner, expected $expected"
        continue
      }
      set edge [lindex $reached 0]
      if {$edge ne $expected} {
        report FAIL edge "$name at $where stands on the $edge edge, expected $expected"
      }
      if {$layer ni $layers} {
        report FAIL layer "$name is on $layer, the $expected edge takes [join $layers {, }]"
      }
      if {![dict exists $lines $edge]} {
        continue
      }
      if {[dict get $edges_known $edge axis] eq "x"} {
        set offset [um [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]]
        set width  [um [$box getDX]]
        set depth  [um [$box getDY]]
      } else {
        set offset [um [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]]
        set width  [um [$box getDY]]
        set depth  [um [$box getDX]]
      }
      set direction [string tolower [$bterm getIoType]]
      set order_group [expr {$edge eq $expected ? $group : -1}]
      dict lappend lines $edge [list $name $layer $offset $width $depth $direction $order_group]
    }
  }
  if {$shapes == 0} {
    report FAIL edge "$name has no pin shape, expected $expected"
  }
}
if {[llength $ports] == 0} {
  stop "$odb_file has no signal ports"
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set source $odb_file
if {[info exists ::env(RUN)] && $::env(RUN) ne ""} {
  set source "$odb_file of run $::env(RUN)"
}

set written {}
dict for {edge facts} $edges_known {
  set file_name "$design.$edge.pins"
  set path [file join $out $file_name]
  set end [dict get $facts end]
  set along [expr {$end eq "west" ? "west to east" : "south to north"}]
  set sorted [lsort -real -index 2 [lsort -dictionary -index 0 [dict get $lines $edge]]]

  set stream [open $path w]
  puts $stream "# [string repeat = 76]"
  puts $stream "# $file_name"
  puts $stream "# Pins of the $edge edge, facing the [dict get $facts neighbour]"
  puts $stream "# [string repeat = 76]"
  puts $stream ""
  puts $stream "# Generated by scripts/pin_orders.tcl (make pin-orders) from"
  puts $stream "# $source, and not edited by hand."
  puts $stream [format "# Die %.3f x %.3f um. One line for each pin shape, %s." \
                  [um [$die dx]] [um [$die dy]] $along]
  puts $stream "# Offset is the distance of the pin's centre from the $end end of the"
  puts $stream "# edge, width the pin's extent along the edge and depth its extent into"
  puts $stream "# the block, all in um. Direction is seen from the block."
  puts $stream ""
  puts $stream [format "# %-18s %-5s %9s %6s %6s  %s" pin layer offset width depth direction]
  foreach line $sorted {
    lassign $line name layer offset width depth direction
    puts $stream [format "%-20s %-5s %9.3f %6.3f %6.3f  %s" $name $layer $offset $width $depth $direction]
  }
  close $stream
  dict set written $edge [list $file_name $sorted]
}

# ----------------------------------------------------------------------------
# Files read back
# ----------------------------------------------------------------------------

# Every signal port must stand in exactly one file, as the files were
# written, not as they were meant to be.
set listed {}
dict for {edge entry} $written {
  set file_name [lindex $entry 0]
  set stream [open [file join $out $file_name] r]
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(M\d+)\s+\d+\.\d{3}\s+\d+\.\d{3}\s+\d+\.\d{3}\s+(input|output|inout)$} \
            $line -> name]} {
      report FAIL file "$file_name line $number not understood: $line"
      continue
    }
    if {[dict exists $listed $name] && [dict get $listed $name] ne $file_name} {
      report FAIL file "$name stands in [dict get $listed $name] and $file_name"
    }
    dict set listed $name $file_name
  }
  close $stream
}
foreach name $ports {
  if {![dict exists $listed $name]} {
    report FAIL file "$name is in no pin file"
  }
}
foreach name [dict keys $listed] {
  if {$name ni $ports} {
    report FAIL file "$name in [dict get $listed $name] is not a signal port of $design"
  }
}

# ----------------------------------------------------------------------------
# Counts and order
# ----------------------------------------------------------------------------

dict for {edge entry} $written {
  lassign $entry file_name sorted
  set rule [dict get $rules $edge]
  set names [lsort -unique [lmap line $sorted {lindex $line 0}]]
  set count [llength $names]
  if {$count != [dict get $rule pins]} {
    report FAIL count "$file_name holds $count pins, the $edge edge has [dict get $rule pins]"
  }

  set order_fault ""
  if {[dict get $rule order] eq "grouped"} {
    set patterns [dict get $rule patterns]
    set previous ""
    foreach line $sorted {
      set group [lindex $line 6]
      if {$group < 0} {
        continue
      }
      if {$previous ne "" && $group < [lindex $previous 6]} {
        set order_fault [format "%s at %.3f um lies after %s at %.3f um, against the order %s" \
                           [lindex $line 0] [lindex $line 2] [lindex $previous 0] [lindex $previous 2] \
                           [join $patterns {, }]]
        break
      }
      set previous $line
    }
    if {$order_fault ne ""} {
      report FAIL order $order_fault
    }
  }

  set used [lsort -unique [lmap line $sorted {lindex $line 1}]]
  if {$count > 0} {
    set text [format "%d pins on %s, %.3f to %.3f um from the %s end, in %s" \
                $count [join $used {, }] [lindex $sorted 0 2] [lindex $sorted end 2] \
                [dict get $edges_known $edge end] $file_name]
  } else {
    set text "no pins, in $file_name"
  }
  report INFO $edge $text
}

if {[llength $supplies] > 0} {
  report N/A supply "[join [lsort $supplies] {, }] are straps over the strip, on no edge"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "PIN ORDERS FAIL ($failures)"
  exit 1
}
puts "PIN ORDERS PASS ([llength $ports] ports in [dict size $written] files)"
exit 0
