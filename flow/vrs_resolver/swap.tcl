# ============================================================================
# swap.tcl
# Threshold-voltage swaps on the routed top
# ============================================================================

# The ECO of the routed top. LVT and SLVT cells of the kit share their
# footprint and pins, so a swap between them changes no wire: the routed
# database stays routed and only the GDS is written again. Setup paths take
# SLVT cells (the resizer's swap alone), and each hold miss takes LVT cells
# on its data path, then SLVT cells on its capturing register's clock path
# from the leaf up. A swap stands only if the endpoint gains, the worst hold
# slack does not fall and setup keeps its floor. The parasitics are the
# routed top's own extraction (eco.tcl, in a session of its own). This
# session only decides the swaps, and apply_swaps.tcl makes them.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb 5_1_grt_resets.sdc
set_propagated_clock [all_clocks]
# The flow's barred cells stay barred.
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The stage runs with the typical corner loaded too, since sign-off judges
# hold there as well.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
puts "Before the swaps:"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The global router's callback on a cell swap crashes outside its
# incremental mode. No net is routed again.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -verbose

# The resizer's threshold-voltage sequence also changes a cell's size where
# its master is already the fastest flavour, as from NAND2x1_ASAP7_75t_SL to
# NAND2x1p5_ASAP7_75t_SL. A wider cell needs a new route, so every cell
# whose footprint changed takes its original master back.
set restored 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    continue
  }
  set master [lindex [dict get $before [$inst getName]] 0]
  set old [[ord::get_db] findMaster $master]
  set new [$inst getMaster]
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
    incr restored
  }
}
utl::info FLW 919 "Setup swaps: $restored cells that changed size given their own master back."

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Slack figures of get_property are in ps, those of worst_slack_cmd in s.
# The hold target of 3 ps is a margin against the sign-off command's
# extraction, which can differ from the flow's by about a picosecond.
set hold_target 3.0
set setup_floor [expr { min([sta::worst_slack_cmd max], 5e-12) }]

proc try_swap { inst_name vt endpoint } {
  global setup_floor
  set inst [get_cells $inst_name]
  set master [get_property $inst ref_name]
  if { ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem old_vt] || $old_vt eq $vt } {
    return 0
  }
  set pin [get_pins $endpoint]
  set hold_before [get_property $pin slack_min]
  set worst_before [sta::worst_slack_cmd min]
  replace_cell $inst [lindex [get_lib_cells $stem$vt] 0]
  set hold_after [get_property $pin slack_min]
  if { $hold_after > $hold_before && [sta::worst_slack_cmd min] >= $worst_before
       && [sta::worst_slack_cmd max] >= $setup_floor } {
    puts "FLOW swap $inst_name $master -> $stem$vt for $endpoint: $hold_before -> $hold_after ps"
    return 1
  }
  replace_cell $inst [lindex [get_lib_cells $master] 0]
  return 0
}

# Hold misses and near misses, read before any swap: path ends go stale
# once a cell changes.
proc hold_paths { } {
  global hold_target
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_target] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    # An output port's miss has no capturing register to swap for
    set endpoint [get_property $path endpoint]
    if { [$endpoint is_top_level_port] } {
      continue
    }
    lappend found [list [get_full_name $endpoint] $cells]
  }
  return $found
}

# SLVT cells on the data path become LVT, latest first
set swaps 0
for { set round 1 } { $round <= 4 } { incr round } {
  set made 0
  foreach entry [hold_paths] {
    lassign $entry endpoint cells
    foreach cell [lreverse $cells] {
      if { [get_property [get_pins $endpoint] slack_min] >= $hold_target } {
        break
      }
      incr made [try_swap $cell L $endpoint]
    }
  }
  incr swaps $made
  if { $made == 0 } {
    break
  }
}

# LVT cells on the capturing register's clock path become SLVT, leaf first
for { set round 1 } { $round <= 2 } { incr round } {
  foreach entry [hold_paths] {
    set endpoint [lindex $entry 0]
    set register [get_cells -of_objects [get_pins $endpoint]]
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    for { set level 0 } { $level < 5 && [llength $pin] == 1 } { incr level } {
      if { [get_property [get_pins $endpoint] slack_min] >= $hold_target } {
        break
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if { [llength $driver] != 1 } {
        break
      }
      set cell [get_cells -of_objects $driver]
      incr swaps [try_swap [get_full_name $cell] SL $endpoint]
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# A swap must leave every cell where it was, with its size. The global
# router's incremental mode takes the wires off every net of a swapped
# cell. This session therefore writes the swaps alone, and apply_swaps.tcl
# makes them on the routed database in a session without the router.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    utl::error FLW 980 "The swaps added $name."
  }
  lassign [dict get $before $name] master x y orient
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
    utl::error FLW 981 "The swaps moved $name."
  }
  set old [[ord::get_db] findMaster $master]
  set new [$inst getMaster]
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] } {
    utl::error FLW 982 "The swaps resized $name from $master to [$new getName]."
  }
  if { [$new getName] ne $master } {
    lappend swapped [list $name $master [$new getName]]
  }
}
if { [dict size $before] != [llength [$block getInsts]] } {
  utl::error FLW 983 "The swaps changed the number of cells."
}
utl::info FLW 984 "Swaps: [llength $swapped] cells change threshold voltage; $swaps swaps for hold kept."

puts "After the swaps:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 20 -slack_max 0 -format end
report_check_types -max_slew -max_capacitance -violators

set file [open $::env(RESULTS_DIR)/5_5_swaps.txt w]
foreach swap $swapped {
  puts $file [join $swap " "]
}
close $file
