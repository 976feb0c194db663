# ============================================================================
# stand_in.tcl
# Netlist and estimated SPEF of a placed level
# ============================================================================

# Development only, until sign-off writes the routed netlists and their
# parasitics. Cells without signal pins are left out, as in sign-off's
# netlist.
foreach lib [glob $::env(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
    read_liberty $lib
}
foreach lib $::env(VIEWS) {
    read_liberty $lib
}
read_db $::env(ODB)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    set signals 0
    foreach pin [[[ord::get_db] findMaster $master] getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
