# ============================================================================
# handoff_abstract.tcl
# Lists the hand-off abstracts as OpenROAD reads them
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]
need ABSTRACTS OUT

read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef $::env(ABSTRACTS) {
  read_lef $lef
}

set names [lmap lef $::env(ABSTRACTS) { file rootname [file tail $lef] }]
set channel [open $::env(OUT) w]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] ni $names} {
      continue
    }
    puts $channel [format "MACRO %s %.3f %.3f" [$master getName] \
      [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    foreach term [$master getMTerms] {
      puts $channel "PIN [$master getName] [$term getName] [$term getSigType]"
    }
  }
}
close $channel
