# ============================================================================
# handoff_timing.tcl
# Port timing of the top or of its Liberty model
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
need KIND SDC OUT
set kind $::env(KIND)

# ----------------------------------------------------------------------------
# Routed top or its model in a wrapper
# ----------------------------------------------------------------------------

if {$kind eq "design"} {
  need ODB SPEF
  read_libraries slow
  read_db $::env(ODB)
} else {
  need MODEL WRAPPER
  if {[catch {read_liberty $::env(MODEL)} error]} {
    report FAIL "liberty [file tail $::env(MODEL)]" "does not load: $error"
    verdict "TIMING $kind"
  }
  read_verilog $::env(WRAPPER)
  link_design [file rootname [file tail $::env(WRAPPER)]]
}

# ----------------------------------------------------------------------------
# Conditions under which the model was written
# ----------------------------------------------------------------------------

# Clocks, case analysis, loads and the reset ports' false hold paths come
# from the committed constraints. Port budgets, crossings and the reset
# bound stay out, since the model is written from unclocked port arrivals
# and carries none of them.
set stream [open $::env(SDC) r]
set constraints [split [read $stream] \n]
close $stream
set taken 0
foreach line $constraints {
  if {![regexp {^(create_clock|set_case_analysis|set_load|set_false_path -hold -from \[get_ports) } $line]} {
    continue
  }
  if {$kind eq "model" && [string match {*get_pins*} $line]} {
    continue
  }
  eval $line
  incr taken
}
if {$taken == 0} {
  stop "no clock, case or load taken from $::env(SDC)"
}

# With an ideal clock OpenSTA shifts the model's checks and clock-to-output
# by its clock tree path arcs. Propagated, as at the top after its tree, the
# arcs are read as written.
set_propagated_clock [all_clocks]
if {$kind eq "design"} {
  read_spef -corner slow $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Port values
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

proc worst_slack {args} {
  set slacks {}
  foreach path [find_timing_paths {*}$args] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack]} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Each line holds what the model's arc carries, in ps from the clock's edge
# at its port. Inputs get setup and hold requirements, outputs the latest
# and earliest clock-to-output.
proc measure {pass channel} {
  global inputs outputs
  foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      set setup [worst_slack -from $port -to $clock -path_delay max]
      set hold  [worst_slack -from $port -to $clock -path_delay min]
      if {$setup ne ""} {
        puts $channel [format "%s %s %s setup %.3f" $pass $name [get_name $port] [expr {$period - $setup}]]
      }
      if {$hold ne ""} {
        puts $channel [format "%s %s %s hold %.3f" $pass $name [get_name $port] [expr {-$hold}]]
      }
    }
    foreach port $outputs {
      set late  [worst_slack -from $clock -to $port -path_delay max]
      set early [worst_slack -from $clock -to $port -path_delay min]
      if {$late ne ""} {
        puts $channel [format "%s %s %s output_max %.3f" $pass $name [get_name $port] [expr {$period - $late}]]
      }
      if {$early ne ""} {
        puts $channel [format "%s %s %s output_min %.3f" $pass $name [get_name $port] $early]
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}

# The model carries no derate, so the nominal pass is the one it must
# match. The derated pass shows what the top's 5% derates make of it.
set channel [open $::env(OUT) w]
measure nominal $channel
foreach line $constraints {
  if {![string match {set_timing_derate *} $line]} {
    continue
  }
  if {$kind eq "model" && [string match {*get_lib_cells*} $line]} {
    continue
  }
  eval $line
}
measure derated $channel
close $channel

# ----------------------------------------------------------------------------
# Other corners of the model
# ----------------------------------------------------------------------------

if {$kind eq "model"} {
  need OTHER_MODELS
  set slow_ports [llength [get_lib_pins [file rootname [file tail $::env(MODEL)]]/*/*]]
  foreach model $::env(OTHER_MODELS) {
    if {[catch {read_liberty $model} error]} {
      report FAIL "liberty [file tail $model]" "does not load: $error"
      continue
    }
    set library [file rootname [file tail $model]]
    set ports [llength [get_lib_pins -quiet $library/*/*]]
    if {$ports != $slow_ports} {
      report FAIL "liberty [file tail $model]" "$ports pins against $slow_ports in [file tail $::env(MODEL)]"
    } else {
      report PASS "liberty [file tail $model]" "loads, $ports pins as in [file tail $::env(MODEL)]"
    }
  }
  report PASS "liberty [file tail $::env(MODEL)]" "loads and links in [file tail $::env(WRAPPER)]"
}

verdict "TIMING $kind"
