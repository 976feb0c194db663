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

# Loads of a driver, counted on the timing graph's wire edges, which run
# from a leaf driver to every leaf load and output port across the levels.
proc wire_loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

proc level {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

proc on_clock {pin} {
    foreach leaf [concat [get_fanin -to $pin -flat -pin_levels 1] [get_fanout -from $pin -flat -pin_levels 1]] {
        if {[sta::is_clock $leaf]} {
            return 1
        }
    }
    return 0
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

    # A leaf pin without a net (the output of a clock tree dummy load) gives
    # the null object 'NULL' as its net. It has no load and needs no
    # parasitics, and no net command is given it.
    set unconnected 0
    set unloaded 0
    set missing 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            if {[$pin net] eq "NULL"} {
                incr unconnected
                continue
            }
        } elseif {[llength [get_ports -quiet $name]]} {
            set pin [sta::get_port_pin [get_ports $name]]
        } else {
            error "unannotated driver $name is in the netlist neither as a pin nor as a port"
        }
        if {![wire_loads $pin]} {
            incr unloaded
            continue
        }
        incr missing
        emit unannotated_net $name
    }
    emit parasitics drivers_unannotated $count unconnected $unconnected unloaded $unloaded \
        loaded_unannotated $missing partial $partial
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clocks are propagated once the tree is built, as the SDC's helper does for
# sign-off.
#
# The port budgets count from the mean clock arrival at the top's own
# registers: sign-off times the top with the partitions as timing views,
# whose flops are no registers of its session. The constraints' helper,
# read flat, would take the mean over both levels' registers (610.1 ps
# against 555.4 ps on T16 at SS), so this session reads a copy of the
# constraints in which each 'at_mean_arrival CLOCK' reads
# 'flat_top_mean_arrival CLOCK': the same words, for the top register
# nearest the mean of the top's registers, each register's arrival taken
# midway between its early and late arrival as the helper does.
proc flat_top_mean_arrival {clock} {
    set_propagated_clock [get_clocks $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[level [get_full_name $pin]] ne "top"} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e20 || abs($late) > 1e20} {
            continue
        }
        lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
    }
    if {![llength $arrivals]} {
        error "flat_top_mean_arrival: no top register with an arrival of $clock"
    }
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set best ""
    foreach entry $arrivals {
        set off [expr {abs([lindex $entry 1] - $mean)}]
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off [lindex $entry 0]]
        }
    }
    emit reference $clock registers [llength $arrivals] mean [format %.2f $mean] \
        pin [get_full_name [lindex $best 1]]
    return [list -clock $clock -reference_pin [lindex $best 1]]
}

# A copy of an SDC with that change, in TMPDIR, and of each SDC that it
# sources; returns the copy's path
set flat_copies {}
set flat_references 0
proc flat_sdc_copy {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    incr ::flat_references [regsub -all {\[at_mean_arrival } $text {[flat_top_mean_arrival } text]
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> inner]} {
            set line "source [flat_sdc_copy $inner]"
        }
        lappend lines $line
    }
    set folder [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set copy [file join $folder flat_[pid]_[llength $::flat_copies].sdc]
    lappend ::flat_copies $copy
    set stream [open $copy w]
    puts -nonewline $stream [join $lines "\n"]
    close $stream
    return $copy
}
set flat_sdc [flat_sdc_copy $::env(FLAT_SDC)]
if {$flat_references == 0} {
    error "no at_mean_arrival reference in $::env(FLAT_SDC) or the constraints that it sources"
}
set ::clock_tree_built 1
read_sdc $flat_sdc
file delete {*}$flat_copies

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
set register [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins -rise_clock $name] {
        set arrival [number [get_property $pin arrival_max_rise]]
        set cell [get_full_name [$pin instance]]
        dict set register $cell [list $name $arrival]
        dict lappend arrivals [level $cell] $arrival
    }
    dict for {group values} $arrivals {
        set sum [tcl::mathop::+ {*}$values]
        emit clock $name $group registers [llength $values] min [tcl::mathfunc::min {*}$values] \
            mean [format %.2f [expr {$sum / [llength $values]}]] max [tcl::mathfunc::max {*}$values]
    }
}
emit registers all [llength [all_registers -clock_pins]] clocked_rising [dict size $register]

# ----------------------------------------------------------------------------
# Clock skew across the partition pins
# ----------------------------------------------------------------------------
# Every register in a pin's fan-in reaches every register in its fan-out
# through the pin, so the extremes of their clock arrivals give the largest
# and smallest skew of all register paths across it. Fan-in and fan-out
# follow the enabled timing arcs and stop at constants, as the timing does.
# Skew is the capture register's late clock arrival less the launch
# register's, as in the arrival table. Pairs on two clocks, and ends at
# ports, clock gates or constants, are counted and not judged. Timing
# exceptions are not applied to the pairs.
set worst [dict create]
set ends [dict create]
set examined 0
set clock_pins 0
set paired 0
set crossing 0
foreach instance $instances {
    foreach boundary [get_pins -of_objects [get_cells $instance]] {
        incr examined
        if {[on_clock $boundary]} {
            incr clock_pins
            continue
        }

        # Registers that see the clock first and last, per side, level and clock
        set found [dict create launch {} capture {}]
        foreach side {launch capture} pins [list [get_fanin -to $boundary -flat -startpoints_only] \
                                                 [get_fanout -from $boundary -flat -endpoints_only]] {
            set extremes [dict create]
            foreach pin $pins {
                if {[$pin is_top_level_port]} {
                    dict incr ends "$side port"
                    continue
                }
                if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                    dict incr ends "$side constant"
                    continue
                }
                set cell [get_full_name [$pin instance]]
                if {![dict exists $register $cell]} {
                    dict incr ends "$side [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
                    continue
                }
                lassign [dict get $register $cell] clock arrival
                set key [list [level $cell] $clock]
                if {![dict exists $extremes $key]} {
                    dict set extremes $key [list $arrival $cell $arrival $cell]
                    continue
                }
                lassign [dict get $extremes $key] first first_cell last last_cell
                if {$arrival < $first} {
                    set first $arrival
                    set first_cell $cell
                }
                if {$arrival > $last} {
                    set last $arrival
                    set last_cell $cell
                }
                dict set extremes $key [list $first $first_cell $last $last_cell]
            }
            dict set found $side $extremes
        }

        # Largest and smallest skew per direction, over the pins
        set same_clock 0
        set two_clocks 0
        dict for {from launch} [dict get $found launch] {
            dict for {to capture} [dict get $found capture] {
                if {[lindex $from 1] ne [lindex $to 1]} {
                    set two_clocks 1
                    continue
                }
                set same_clock 1
                lassign $launch launch_first launch_first_cell launch_last launch_last_cell
                lassign $capture capture_first capture_first_cell capture_last capture_last_cell
                set high [expr {$capture_last - $launch_first}]
                set high_path [list [get_full_name $boundary] $launch_first_cell $capture_last_cell]
                set low [expr {$capture_first - $launch_last}]
                set low_path [list [get_full_name $boundary] $launch_last_cell $capture_first_cell]
                set key [list $instance [lindex $from 0] [lindex $to 0] [lindex $from 1]]
                if {[dict exists $worst $key]} {
                    lassign [dict get $worst $key] worst_high worst_high_path worst_low worst_low_path
                    if {$worst_high >= $high} {
                        set high $worst_high
                        set high_path $worst_high_path
                    }
                    if {$worst_low <= $low} {
                        set low $worst_low
                        set low_path $worst_low_path
                    }
                }
                dict set worst $key [list $high $high_path $low $low_path]
            }
        }
        incr paired $same_clock
        incr crossing $two_clocks
    }
}
emit skew_pins examined $examined clock $clock_pins paired $paired clock_crossing $crossing
dict for {end count} $ends {
    emit skew_end {*}$end $count
}
dict for {key values} $worst {
    lassign $values high high_path low low_path
    emit skew {*}$key max [number $high] {*}$high_path min [number $low] {*}$low_path
}

} message]} {
    puts "FLAT error [string map {\n { }} $message]"
    exit 1
}
emit done
