# ============================================================================
# floorplan.tcl
# Port, macro and keep-out placement procedures
# ============================================================================

proc um_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu_to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Ports matching the patterns, in pattern order and buses in bit order
proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread ports evenly along one die edge, between two coordinates in um
proc place_ports_on_edge { ports edge from to layer } {
  set die [[ord::get_db_block] getDieArea]
  set left [dbu_to_um [$die xMin]]
  set bottom [dbu_to_um [$die yMin]]
  set right [dbu_to_um [$die xMax]]
  set top [dbu_to_um [$die yMax]]
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set step [expr { double($to - $from) / $count }]
  set index 0
  foreach port $ports {
    set position [expr { $from + $step * ($index + 0.5) }]
    switch $edge {
      north { set location [list $position $top]    ; set size {0.024 0.4} }
      south { set location [list $position $bottom] ; set size {0.024 0.4} }
      west  { set location [list $left $position]   ; set size {0.4 0.024} }
      east  { set location [list $right $position]  ; set size {0.4 0.024} }
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Instances of one master, in name order
proc instances_of_master { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place_macro_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# A soft blockage keeps the global placer out, while the legalizer can
# still put repair buffers there.
proc soft_blockage { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [um_to_dbu $x1] [um_to_dbu $y1] [um_to_dbu $x2] [um_to_dbu $y2]]
  $blockage setSoft
  return $blockage
}
