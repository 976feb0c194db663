# ============================================================================
# power_sources.tcl
# Chip-grid feed points on the top's M9 straps
# ============================================================================

# Run in openroad with ODB (the top with its grid) and OUT set.
#
# The chip grid joins the top through 16 um square pads on a 20 um pitch,
# in two rows 50 um apart (y = 25 and 75 um), centred at x = 10, 30, 50 ...
# um. Along a row the pads alternate VDD and VSS, so each rail has a pad
# every 40 um, and the two rows swap rails. A pad feeds the M9 strap of its
# rail nearest to its centre, at five points along the pad's length.

set pad_size   16.0
set pad_pitch  20.0
set pad_first  10.0
set pad_rows   {25.0 75.0}
set pad_points 5

foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

# M9 straps of a net as {x y_low y_high} in um, west to east
proc straps {net_name} {
  global block dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "ERROR no net $net_name"
    exit 1
  }
  # Pieces of one strap share its x and are merged.
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set low [$box yMin]
      set high [$box yMax]
      if {[dict exists $spans $x]} {
        lassign [dict get $spans $x] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set spans $x [list $low $high]
    }
  }
  set found {}
  dict for {x span} $spans {
    lassign $span low high
    lappend found [list [expr {double($x) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  }
  if {[llength $found] < 2} {
    puts "ERROR $net_name has [llength $found] M9 straps"
    exit 1
  }
  return [lsort -real -index 0 $found]
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

set points {VDD {} VSS {}}
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set straps_of [dict create VDD [straps VDD] VSS [straps VSS]]
foreach row $pad_rows index {0 1} {
  for {set pad 0} {$pad_first + $pad * $pad_pitch < $die_width} {incr pad} {
    set centre [expr {$pad_first + $pad * $pad_pitch}]
    set net [expr {($pad + $index) % 2 == 0 ? "VDD" : "VSS"}]
    set best ""
    foreach strap [dict get $straps_of $net] {
      lassign $strap x low high
      if {abs($x - $centre) <= $pad_size / 2 && ($best eq "" || abs($x - $centre) < abs([lindex $best 0] - $centre))} {
        set best $strap
      }
    }
    if {$best eq ""} {
      puts "ERROR no $net M9 strap under the pad at x = $centre um, y = $row um"
      exit 1
    }
    lassign $best x low high
    for {set point 0} {$point < $pad_points} {incr point} {
      set y [expr {$row - $pad_size / 2 + $pad_size * ($point + 0.5) / $pad_points}]
      if {$y > $low && $y < $high} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set out [open $::env(OUT) w]
puts $out "# ============================================================================"
puts $out "# [file tail $::env(OUT)]"
puts $out "# Feed points, written by scripts/power_sources.tcl"
puts $out "# ============================================================================"
puts $out ""
puts $out "# From $::env(ODB): 16 um pads on a 20 um pitch, alternating"
puts $out "# rails, in two rows 50 um apart, each feeding the M9 strap of its rail"
puts $out "# nearest to its centre. Do not edit; run 'make power-sources'."
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out "  [join [dict get $points $net] ",\n  "],"
  puts $out "\]"
  puts "$net: [llength [dict get $points $net]] feed points"
}
close $out
