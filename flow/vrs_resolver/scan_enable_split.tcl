# ============================================================================
# scan_enable_split.tcl
# A buffer in each region that a scan enable net reaches across a partition
# ============================================================================

# The scan enable's tree is built at placement with the case analysis
# lifted (flow/lib/scan_stitch.tcl). A buffer of that tree in one channel
# can drive scan enable pins in the next one across a partition on M6. The
# global route stage reads such a net within its 40% slew margin, while
# sign-off reads it over the 320 ps limit at SS after extraction.
#
# Here, before the global route stage's first global route, each net of
# the scan enable and test mode trees whose loads stand in another region
# than its driver gets a buffer at the centroid of those loads for each
# such region that holds at least two of them. The wire across the
# partition then drives one input. The stage legalizes the new buffers
# before it routes, and its repairs may size them.

namespace eval scan_enable_split {
  variable buffer_cell BUFx8_ASAP7_75t_L
  # A single load far away gains nothing from a buffer beside it
  variable min_loads 2
}

# Regions as x intervals in DBU, west to east: the top region, the
# channels and the east strip
proc scan_enable_split::regions { block } {
  set edges {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "vrs_partition" } {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  if { [llength $edges] != 4 } {
    utl::error FLW 965 "Scan enable split: [llength $edges] partitions found, 4 expected."
  }
  set core [$block getCoreArea]
  set west [$core xMin]
  set regions {}
  foreach edge [lsort -integer -index 0 $edges] {
    lappend regions [list $west [lindex $edge 0]]
    set west [lindex $edge 1]
  }
  lappend regions [list $west [$core xMax]]
  return $regions
}

# Region of a point; -1 over a partition
proc scan_enable_split::region_of { regions x } {
  set index -1
  foreach region $regions {
    incr index
    lassign $region x1 x2
    if { $x >= $x1 && $x < $x2 } {
      return $index
    }
  }
  return -1
}

proc scan_enable_split::centre_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# Nets of the buffer and inverter tree below a port
proc scan_enable_split::tree_nets { bterm } {
  set nets {}
  set todo [list [$bterm getNet]]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if { $net == "NULL" || [lsearch -exact $nets $net] >= 0 } {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc scan_enable_split::run { ports } {
  variable buffer_cell
  variable min_loads
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if { $master == "NULL" } {
    utl::error FLW 969 "Scan enable split: no master $buffer_cell."
  }
  set regions [regions $block]
  set inserted 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      utl::error FLW 966 "Scan enable split: no port $port."
    }
    foreach net [tree_nets $bterm] {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        continue
      }
      set home [region_of $regions [centre_x [$driver getInst]]]
      set groups [dict create]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
          continue
        }
        set region [region_of $regions [centre_x [$iterm getInst]]]
        if { $region >= 0 && $region != $home } {
          dict lappend groups $region $iterm
        }
      }
      dict for {region iterms} $groups {
        if { [llength $iterms] < $min_loads } {
          continue
        }
        set sx 0
        set sy 0
        foreach iterm $iterms {
          set box [[$iterm getInst] getBBox]
          incr sx [expr { ([$box xMin] + [$box xMax]) / 2 }]
          incr sy [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
        set n [llength $iterms]
        # The buffer is made in the database, because insert_buffer
        # legalizes its buffer at once and in this stage that ends in a
        # floating point exception in the legalizer. The stage's
        # legalization places it.
        set buffer [odb::dbInst_create $block $master scan_split_$inserted]
        set split_net [odb::dbNet_create $block scan_split_net_$inserted]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split_net
        foreach iterm $iterms {
          set sink [$iterm getInst]
          set mterm [[$iterm getMTerm] getName]
          $iterm disconnect
          [$sink findITerm $mterm] connect $split_net
        }
        set box [$buffer getBBox]
        $buffer setLocation [expr { $sx / $n - ([$box xMax] - [$box xMin]) / 2 }] \
          [expr { $sy / $n - ([$box yMax] - [$box yMin]) / 2 }]
        $buffer setPlacementStatus PLACED
        utl::info FLW 967 [format "Scan enable split: %d loads of %s in region %d (driver in region %d) behind scan_split_%d." \
                             $n [$net getName] $region $home $inserted]
        incr inserted
      }
    }
  }
  utl::info FLW 968 "Scan enable split: $inserted buffers."
}

scan_enable_split::run {scan_en test_mode}
