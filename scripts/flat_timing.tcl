# ============================================================================
# flat_timing.tcl
# Flat timing session, one corner and one mode
# ============================================================================

# Result lines start with FLAT, for flat_timing.py.
proc emit {args} {
    puts "FLAT [join $args { }]"
}

proc number {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        error "no finite value ($value)"
    }
    return [format %.2f $value]
}

# A driver whose net reaches no load needs no parasitics
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name is in the netlist neither as a pin nor as a port"
    }
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs] > 0}]
}

if {[catch {

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $::env(FLAT_BLOCK)} {
        error "$instance is no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
    }
    # A block that did not link stays a black box, with a warning only
    if {![llength [get_cells -quiet $instance/*]]} {
        error "$instance holds no cells, so $::env(FLAT_BLOCK) did not link"
    }
}
emit link cells [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A SPEF of a flat layout may name its divider '|' so that a slash stays
# part of a name. Each file is read with its own divider.
proc read_parasitics {file args} {
    if {![file readable $file]} {
        error "SPEF $file is missing"
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

if {$::env(FLAT_SPEF) eq "skip"} {
    emit parasitics skipped
} else {
    read_parasitics $::env(FLAT_TOP_SPEF)
    foreach instance $instances {
        read_parasitics $::env(FLAT_BLOCK_SPEF) -path $instance
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "unparsed annotation report: [string range $report 0 200]"
    }
    set missing 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[loaded $name]} {
            incr missing
            emit unannotated_net $name
        }
    }
    emit parasitics drivers_unannotated $count loaded_unannotated $missing partial $partial
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clocks are propagated once the tree is built, as the SDC's helper does for
# sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    emit $check wns [number [worst_slack -$side]] tns [number [total_negative_slack -$side]] \
        violators [sta::endpoint_violation_count $side]
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers of each level
# ----------------------------------------------------------------------------
set clocked 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins -rise_clock $name] {
        set group top
        foreach instance $instances {
            if {[string match $instance/* [get_full_name $pin]]} {
                set group $instance
            }
        }
        dict lappend arrivals $group [number [get_property $pin arrival_max_rise]]
        incr clocked
    }
    dict for {group values} $arrivals {
        set sum [tcl::mathop::+ {*}$values]
        emit clock $name $group registers [llength $values] min [tcl::mathfunc::min {*}$values] \
            mean [format %.2f [expr {$sum / [llength $values]}]] max [tcl::mathfunc::max {*}$values]
    }
}
set registers [llength [all_registers -clock_pins]]
emit registers all $registers clocked_rising $clocked

} message]} {
    puts "FLAT error [string map {\n { }} $message]"
    exit 1
}
emit done
