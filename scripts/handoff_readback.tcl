# ============================================================================
# handoff_readback.tcl
# Netlist, parasitics and constraints of one level read back
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
need LEVEL NETLIST SPEF
set level $::env(LEVEL)
set item  $level
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  need MODE
  append item " $::env(MODE)"
}

# COMMITTED=1 reads the committed constraints instead, for their slacks.
set committed [expr {[info exists ::env(COMMITTED)] && $::env(COMMITTED) eq "1"}]
if {$committed} {
  append item " committed"
}

# ----------------------------------------------------------------------------
# Netlist against the kit, the SRAMs and the partition
# ----------------------------------------------------------------------------

set corners {slow typical fast}
read_abstracts
read_libraries $corners
read_verilog $::env(NETLIST)
link_design $level

set instances 0
set unmodelled {}
foreach inst [get_cells *] {
  incr instances
  if {[get_property $inst is_hierarchical]} {
    lappend unmodelled "[get_full_name $inst] (hierarchical)"
  } elseif {[get_lib_cells -quiet */[get_property $inst ref_name]] eq ""} {
    lappend unmodelled "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {$instances == 0} {
  report FAIL "link $item" "no instance in $::env(NETLIST)"
} elseif {[llength $unmodelled] > 0} {
  report FAIL "link $item" "[llength $unmodelled] of $instances instances without a Liberty cell, first [lrange $unmodelled 0 4]"
} else {
  set macros {}
  foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {![string match *_ASAP7_* $ref]} {
      lappend macros $ref
    }
  }
  report PASS "link $item" "$instances instances, each with a Liberty cell; macros [lsort -unique $macros]"
}

# ----------------------------------------------------------------------------
# Parasitics at each extraction corner
# ----------------------------------------------------------------------------

# A driver whose net has no load has no wire to extract (unused inputs and
# SRAM outputs), so only loaded drivers must be annotated.
proc loaded_drivers {annotation} {
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  return $loaded
}

foreach corner $corners {
  set name [dict get $extraction $corner]
  set spef [string map [list "{corner}" $name] $::env(SPEF)]
  read_spef -corner $corner $spef
  with_output_to_variable ::annotation { report_parasitic_annotation -name $::corner -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    report FAIL "spef $item $name" "annotation report not understood: [string range [string trim $annotation] 0 200]"
    continue
  }
  set loaded [loaded_drivers $annotation]
  if {[llength $loaded] > 0 || $partial > 0} {
    report FAIL "spef $item $name" "[llength $loaded] loaded drivers unannotated, first [lrange $loaded 0 4]; $partial partially annotated"
  } else {
    report PASS "spef $item $name" "[file tail $spef]: every loaded driver annotated, [expr {$missing}] drivers without load"
  }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set stream [open $::env(SDC) r]
  set text [read $stream]
  close $stream
  if {$committed} {
    set ::clock_tree_built 1
  } elseif {[regexp -line {^\s*source\s+\S+} $text sourced]} {
    report FAIL "sdc $item" "still sources a file: $sourced"
  }
  read_sdc $::env(SDC)
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  if {[llength $clocks] == 0} {
    report FAIL "sdc $item" "no clock defined"
  } else {
    set figures {}
    foreach corner $corners {
      set worst {}
      foreach side {max min} {
        set slacks [lmap path [find_timing_paths -scenes $corner -path_delay $side] {
          get_property $path slack
        }]
        if {[llength $slacks] > 0} {
          lappend worst [format %.2f [tcl::mathfunc::min {*}$slacks]]
        } else {
          lappend worst none
        }
      }
      lappend figures "$corner setup [lindex $worst 0] hold [lindex $worst 1]"
    }
    report PASS "sdc $item" "read, clocks $clocks; worst slack (ps) [join $figures {, }]"
  }
}

verdict "READBACK $item"
