# ============================================================================
# handoff_common.tcl
# Settings, verdicts and libraries of the hand-off sessions
# ============================================================================

# ----------------------------------------------------------------------------
# Environment and settings
# ----------------------------------------------------------------------------

proc stop {text} {
  puts "ERROR $text"
  exit 1
}

proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
}

# SETTINGS holds the flow's variables as 'NAME: value' lines.
need SETTINGS
set settings {}
set stream [open $::env(SETTINGS) r]
set number 0
foreach line [split [read $stream] \n] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^([A-Z0-9_]+):\s*(.*)$} $line -> key value]} {
    stop "$::env(SETTINGS) line $number not understood: $line"
  }
  dict set settings $key [string trim $value]
}
close $stream

proc setting {key} {
  global settings
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    stop "setting $key is missing from $::env(SETTINGS)"
  }
  return [dict get $settings $key]
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures 0

proc report {verdict item text} {
  global failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-24s %s" $verdict $item $text]
}

proc verdict {name} {
  global failures
  if {$failures > 0} {
    puts "$name FAIL ($failures)"
    exit 1
  }
  puts "$name PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Libraries and abstracts
# ----------------------------------------------------------------------------

# The flow reads the partition's views from BLOCK_VIEWS. With HANDOFF set,
# those are read from the hand-off folder instead, and must be there.
proc view_path {file} {
  if {![info exists ::env(HANDOFF)] || ![info exists ::env(BLOCK_VIEWS)]} {
    return $file
  }
  if {[file normalize [file dirname $file]] ne [file normalize $::env(BLOCK_VIEWS)]} {
    return $file
  }
  set copy [file join $::env(HANDOFF) [file tail $file]]
  if {![file exists $copy]} {
    stop "[file tail $file] is missing from $::env(HANDOFF)"
  }
  return $copy
}

# Extraction corner that sign-off names for each flow corner
set extraction {slow SS typical TT fast FF}

proc read_libraries {corners} {
  source [setting PLATFORM_TCL]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [setting [string toupper $corner]_LIB_FILES] {
      read_liberty -corner $corner [view_path $lib]
    }
  }
}

proc read_abstracts {} {
  read_lef [setting TECH_LEF]
  read_lef [setting SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef [view_path $lef]
  }
}
