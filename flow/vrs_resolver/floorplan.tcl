# ============================================================================
# floorplan.tcl
# Strip of partitions, table SRAMs, regions and ports
# ============================================================================

source flow/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [dbu_to_um [$core xMin]]
set core_bottom [dbu_to_um [$core yMin]]
set core_right  [dbu_to_um [$core xMax]]
set core_top    [dbu_to_um [$core yMax]]
set die [$block getDieArea]
set die_width   [dbu_to_um [$die xMax]]
set die_height  [dbu_to_um [$die yMax]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# West to east: the top region, then partitions 0 to 3 in R0, 10 um apart,
# centred in the strip's height on the row grid.
set top_region $::env(TOP_REGION)
# The channel is one placement site under 10 um: place_macro snaps each
# partition to the site grid, which could otherwise widen a channel past
# the 10 um limit.
set channel    9.946
set partitions [instances_of_master vrs_partition]
if { [llength $partitions] != 4 } {
  utl::error FLW 920 "Expected 4 partitions, found [llength $partitions]."
}
set master [[lindex $partitions 0] getMaster]
set part_width  [dbu_to_um [$master getWidth]]
set part_height [dbu_to_um [$master getHeight]]
set part_y [expr { $core_bottom + 0.27 * floor((($die_height - $part_height) / 2 - $core_bottom) / 0.27) }]

set part_left {}
foreach partition $partitions index {0 1 2 3} {
  set x [expr { $top_region + $index * ($part_width + $channel) }]
  place_macro_at $partition $x $part_y R0
  lappend part_left $x
}

# ----------------------------------------------------------------------------
# Completion table SRAMs
# ----------------------------------------------------------------------------

# Stacked at the east side of the top region in R0, so that their pins
# (west edge, M4) face the table logic. The APB block takes the space above.
set srams [instances_of_master fakeram7_256x32]
set sram_width  8.36
set sram_height 42.0
set sram_x [expr { $top_region - 2.0 - $sram_width }]
foreach sram $srams index {0 1} {
  set y [expr { $core_bottom + $index * ($sram_height + 2.16) }]
  place_macro_at $sram $sram_x $y R0
}
set sram_top [expr { $core_bottom + 2 * $sram_height + 2.16 }]

# Room for hold buffers in front of the SRAM pins, as in the partition
soft_blockage [expr { $sram_x - 3.0 }] $core_bottom [expr { $sram_x - 1.0 }] $sram_top

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A gate whose outputs reach only the region's members and partition pins
# belongs with them, such as the relay station's pointer decode and read
# mux. Left free, the placer put them in the next channel, and 749 of the
# relay's nets crossed partition 1 on M6, overflowing global routing (T7).
proc feeds_only { inst group } {
  set loads 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || [[$other_inst getMaster] isBlock] } {
        continue
      }
      if { [$other_inst getGroup] ne $group } {
        return 0
      }
      incr loads
    }
  }
  return [expr { $loads > 0 }]
}

proc region_for { name patterns x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um_to_dbu $x1] [um_to_dbu $y1] [um_to_dbu $x2] [um_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] && [$inst getGroup] == "NULL" } {
        $group addInst $inst
        incr matched
      }
    }
    if { $matched == 0 } {
      utl::error FLW 921 "No instance matches $pattern for region $name."
    }
    incr members $matched
  }

  # Logic that connects only to this region's registers and to partition
  # pins joins it, so that the fence keeps no member's own gates outside.
  for { set pass 0 } { $pass < 6 } { incr pass } {
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || [[$inst getMaster] getType] ne "CORE" } {
        continue
      }
      set inside 1
      set neighbours 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        if { [llength [$net getBTerms]] > 0 } {
          set inside 0
          break
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { $other_inst eq $inst } {
            continue
          }
          if { [[$other_inst getMaster] isBlock] } {
            continue
          }
          incr neighbours
          if { [$other_inst getGroup] ne $group } {
            set inside 0
            break
          }
        }
        if { !$inside } {
          break
        }
      }
      if { $inside && $neighbours > 0 } {
        $group addInst $inst
        incr members
      } elseif { [feeds_only $inst $group] } {
        $group addInst $inst
        incr members
      }
    }
  }
  utl::info FLW 922 "Region $name holds $members instances."
}

# A region fences its area for its members alone, and only registers keep
# their module path after flattening. The APB block and the table therefore
# get none: their ports and SRAMs draw them to the north edge and the top
# region.

# The relay station drives partitions 2 and 3 from the channel between
# partitions 1 and 2. The core reset synchronizer is left free: it drives
# the top region's registers, and the partitions and the relay take it
# through a register of their own, a full cycle away.
set relay_left [expr { [lindex $part_left 1] + $part_width }]
region_for channel {*relay*} \
  $relay_left $core_bottom [expr { $relay_left + $channel }] $core_top

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# A port wired straight to a partition pin goes on the same edge at that
# pin's x, so the connection runs straight across the gap.
proc partition_pin_x { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
      return [dbu_to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    }
  }
  return ""
}

proc place_ports_over_partitions { ports edge layer } {
  set die [[ord::get_db_block] getDieArea]
  set y [expr { $edge eq "north" ? [dbu_to_um [$die yMax]] : [dbu_to_um [$die yMin]] }]
  set others {}
  foreach port $ports {
    set x [partition_pin_x $port]
    if { $x eq "" } {
      lappend others $port
      continue
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size {0.024 0.4} -force_to_die_boundary
  }
  return $others
}

# West: quad input and release, the arbiter abuts
set west [concat [ports_matching {quad_*}] [ports_matching {rel_*}]]
place_ports_on_edge $west west [expr { $core_bottom + 1.0 }] [expr { $core_top - 1.0 }] M4

# South: each ROP group under its own partition
set south {}
foreach index {0 1 2 3} {
  set group [ports_matching [list "rop${index}_*"]]
  set south [concat $south $group]
  set spread [place_ports_over_partitions $group south M5]
  set x [lindex $part_left $index]
  place_ports_on_edge $spread south [expr { $x + 5.0 }] [expr { $x + $part_width - 5.0 }] M5
}

# North: partition scan chains over their partitions, the top's own chains,
# test, APB and its clock and reset over the top region, and the core clock
# and reset at the strip's centre.
set partition_scan [place_ports_over_partitions [ports_matching {scan_in* scan_out*}] north M5]
set north_west [concat $partition_scan [ports_matching {scan_en test_mode apb_* pclk presetn}]]
place_ports_on_edge $north_west north [expr { $core_left + 1.0 }] [expr { $top_region - 1.0 }] M5
set centre [expr { $die_width / 2 }]
place_ports_on_edge {clk rst_n} north [expr { $centre - 1.0 }] [expr { $centre + 1.0 }] M5

set placed [concat $west $south [ports_matching {scan_in* scan_out*}] $north_west {clk rst_n}]
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 923 "Port [$bterm getName] has no edge."
  }
}
