# ============================================================================
# clock_gates.tcl
# Stronger clock gates in front of the SRAMs
# ============================================================================

# The RTL's clock gates are ICGx1, and the SRAM clock pin behind a bank's
# gate is a single sink, which the tree builder leaves unbuffered. At SS the
# gate's output then slewed to 338 ps against the 320 ps limit (run P8), so
# every gate that drives a macro becomes an ICGx3 before the tree is built.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^ICGx1_ASAP7_75t_(.*)$} $name -> flavour] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_$flavour]
      incr swapped
      break
    }
  }
}
utl::info FLW 931 "Clock gates in front of macros resized: $swapped."
