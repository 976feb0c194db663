# ============================================================================
# ci_checks.tcl
# Constraints, macros and supplies of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb 2_floorplan.sdc

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
  -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
if { [string trim $setup_report] ne "" } {
  lappend failures "check_setup reports problems"
}

sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -group_path_count 1000
set unconstrained [sta::redirect_string_end]
if { [regexp -line {^\s*(\S+)\s+\S+\s+\(unconstrained\)} $unconstrained] } {
  puts $unconstrained
  lappend failures "unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { ![$inst isPlaced] } {
    lappend failures "macro $name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Checked [llength $macros] macros."

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      incr open_pins
      if { $open_pins <= 20 } {
        puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $open_pins > 0 } {
  lappend failures "$open_pins supply pins unconnected"
}
# Before detailed placement the cells are off their rows, so the grid is
# checked for its own continuity and for the macros it must reach.
set floorplanning [expr { [string match "3_3*" $::env(CHECK_STAGE)] ? "-floorplanning" : "" }]
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net {*}$floorplanning } message] } {
    lappend failures "power grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if { [llength $failures] == 0 } {
  puts "CHECKS PASS"
} else {
  puts "CHECKS FAIL"
}
