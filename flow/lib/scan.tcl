# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

proc scan_synchronizer_paths { } {
  set paths {}
  set sync_file [open $::env(RESULTS_DIR)/synchronizers.txt r]
  foreach line [split [read $sync_file] "\n"] {
    if { [llength $line] > 0 } {
      lappend paths [lindex $line 0]
    }
  }
  close $sync_file
  return $paths
}

proc scan_in_synchronizer { name paths } {
  foreach path $paths {
    if { [string first "$path." $name] == 0 } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Nets at the ports
# ----------------------------------------------------------------------------

proc scan_single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return ""
}

proc scan_output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_net_of_port { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "Scan port $name is not in the design."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net that feeds the loads of an input port, past its port buffer
proc scan_input_net { name } {
  set net [scan_net_of_port $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match "BUF*" [[$inst getMaster] getName]] } {
      set out [scan_output_iterm $inst]
      if { [$out getNet] == "NULL" } {
        $out connect [odb::dbNet_create [ord::get_db_block] "${name}_scan"]
      }
      return [$out getNet]
    }
  }
  return $net
}

# The pin that takes the chain's last output: the port itself, or the input
# of the port buffer that drives it alone
proc scan_output_sink { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net != "NULL" && [llength [$net getBTerms]] == 1 } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { [string match "BUF*" [[$inst getMaster] getName]] \
               && [llength [$net getITerms]] == 1 } {
          return [scan_single_input $inst]
        }
      }
    }
  }
  return $bterm
}

# Remove a tie or buffer left driving nothing
proc scan_remove_dead_driver { net } {
  if { $net == "NULL" } {
    return
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    set driver [$iterm getInst]
  }
  if { $driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]] } {
    set input [scan_single_input $driver]
    set upstream [expr { $input eq "" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    scan_remove_dead_driver $upstream
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Trace a clock pin back through buffers, inverters and clock gates to the
# input port that drives it.
proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [string match "ICG*" [[$inst getMaster] getName]] } {
        set next [[$inst findITerm CLK] getNet]
      } else {
        set input [scan_single_input $inst]
        if { $input ne "" } {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same Vt, with SE on the scan enable
# and SI open until the chains are stitched. swapMaster refuses masters with
# more pins, so each flop is created anew under its own name and placement
# group.
proc scan_replace_flops { scan_enable } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_net_of_port $scan_enable]
  set paths [scan_synchronizer_paths]
  set replaced 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
      continue
    }
    set name [$inst getName]
    if { [scan_in_synchronizer $name $paths] } {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 902 "No scan master for $master_name."
    }
    set nets {}
    foreach pin { CLK D QN } {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    $inst rename "${name}_replaced"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    if { $group != "NULL" } {
      $group addInst $scan_inst
    }
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr replaced
  }

  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isSequential] && ![$master isBlock] \
           && ![regexp {^(SDFH|ICG)} [$master getName]] \
           && [lsearch -exact $kept [$inst getName]] < 0 \
           && ![scan_in_synchronizer [$inst getName] $paths] } {
      lappend other "[$inst getName] ([$master getName])"
    }
  }
  if { [llength $other] > 0 } {
    utl::error FLW 903 "Flops left without scan: [join $other {, }]"
  }
  utl::info FLW 904 "Scan: $replaced flops replaced, [llength $kept] synchronizer flops kept."
  return $replaced
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Flops of one domain are cut into as many columns as there are chains, by
# x. Each chain runs down the west half of its column and back up the east
# half, so that both ends lie at the north edge with the scan ports.
proc scan_order_chains { flops count } {
  set by_x [lsort -real -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }]]
  set total [llength $by_x]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set column [lrange $by_x $first $last]
    set half [expr { [llength $column] / 2 }]
    set down [lsort -real -decreasing -index 2 [lrange $column 0 [expr { $half - 1 }]]]
    set up [lsort -real -increasing -index 2 [lrange $column $half end]]
    lappend chains [lmap entry [concat $down $up] { lindex $entry 0 }]
  }
  return $chains
}

proc scan_stitch { domain ports chain_file max_length } {
  set block [ord::get_db_block]
  set paths [scan_synchronizer_paths]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match "SDFH*" [[$inst getMaster] getName]] \
           && [scan_clock_port [$inst findITerm CLK]] eq $domain } {
      lappend flops $inst
    }
  }
  set count [llength $ports]
  if { [llength $flops] > $count * $max_length } {
    utl::error FLW 905 "$domain: [llength $flops] flops do not fit $count chains of $max_length."
  }

  foreach port $ports chain [scan_order_chains $flops $count] {
    set net [scan_input_net "scan_in\[$port\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      if { [$qn getNet] == "NULL" } {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set net [$qn getNet]
    }
    set sink [scan_output_sink "scan_out\[$port\]"]
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $net
    scan_remove_dead_driver $old_net

    # Every SDFH inverts from SI to QN.
    set length [llength $chain]
    puts $chain_file [format "%-14s %-14s %-6s %5d %d" \
      "scan_in\[$port\]" "scan_out\[$port\]" $domain $length [expr { $length % 2 }]]
  }
  utl::info FLW 906 "Scan: $domain, [llength $flops] flops in $count chains."
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports skips inputs under case analysis (scan_en, test_mode) and the
# scan outputs, which are tied low until the chains are stitched, so these
# get their buffer here. The buffer stands at the port, and repair_design
# then builds the scan enable's fanout tree behind it.
proc scan_port_buffer { name master_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 907 "Port $name is not in the design."
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [string match "BUF*" [[[$iterm getInst] getMaster] getName]] \
           && [llength [$net getITerms]] == 1 } {
      return
    }
  }

  set master [[ord::get_db] findMaster $master_name]
  regsub -all {[][]} $name "_" base
  set inst [odb::dbInst_create $block $master "${base}_port_buffer"]
  set port_net [odb::dbNet_create $block "${base}_port"]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
  }

  # At the port, inside the core
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
