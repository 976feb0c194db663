# ============================================================================
# handoff_views.tcl
# Abstract, timing model or constraints of the routed top
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
need VIEW ODB OUT
set view $::env(VIEW)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit 0
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every model gets the
# slow clock-to-output, which hides hold at the next level. The constraints
# have no set_driving_cell, which write_timing_model would count into every
# arc.
if {$view eq "timing"} {
  need CORNER SDC SPEF
  set corner $::env(CORNER)
  read_libraries $corner
  read_db $::env(ODB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $::env(SPEF)

  # Arcs count from the clock's edge at its port.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name [file rootname [file tail $::env(OUT)]] $::env(OUT)
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The port budgets name the register nearest the mean clock arrival at every
# corner, so all three are loaded with their parasitics before the committed
# constraints are read.
if {$view eq "constraints"} {
  need MODE SDC SPEF
  set corners {slow typical fast}
  read_libraries $corners
  read_db $::env(ODB)
  foreach corner $corners {
    read_spef -corner $corner [string map [list "{corner}" [dict get $extraction $corner]] $::env(SPEF)]
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc -no_timestamp $::env(OUT).written

  # The SRAM derates come once for each corner's copy of its library.
  set stream [open $::env(OUT).written r]
  set written [split [read $stream] \n]
  close $stream
  set seen {}
  set channel [open $::env(OUT) w]
  puts $channel "# [setting DESIGN_NAME], mode $::env(MODE): $::env(SDC) as read on\n#\
    [file tail $::env(ODB)] with its tree and parasitics at SS, TT and FF.\n#\
    Port delays count from the clock pin named by -reference_pin."
  foreach line $written {
    if {[string match {set_timing_derate *} $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    puts $channel $line
  }
  close $channel
  file delete $::env(OUT).written
  exit 0
}

stop "VIEW is abstract, timing or constraints, not $view"
