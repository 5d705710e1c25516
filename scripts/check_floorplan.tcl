source [file join [file dirname [file normalize [info script]]] .. flow scripts plan.tcl]

set level $::env(DESIGN_NAME)
set path $::env(CHECK_DB)
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : {utilization macros keepouts pins layers scan}}]

if {[file extension $path] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $path
} else {
  read_db $path
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}

proc um {value} {
  expr {$value / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}

# Side of a port: the die edge that its shape touches.
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return none
}

proc ports {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

if {$level eq "lane_pair"} {
  set sram_pattern RM_IHPSG13_1P_256x16*
  set sides {
    north {raw_lane* dump dump_sel* dump_word* dly_lane* dly_apply capture cfg_* pair_index*
           core_clk core_rst_n scan_* test_mode}
    west  {xw_*}
    east  {xe_*}
    south {cor_*}
  }
  set signal_top Metal5
  set supply_layer TopMetal1
  set scan_width 4
} else {
  set sram_pattern RM_IHPSG13_1P_256x32*
  set sides {
    north {adc_lane* core_clk}
    south {cor_*}
    west  {fbus_in* apb_*}
    east  {fbus_out*}
  }
  set signal_top TopMetal1
  set supply_layer TopMetal2
  set scan_width 8
}
set srams [instances_of $sram_pattern]

# UTILIZATION
# Cells and SRAMs over the core, held to the plan at the floorplan.
if {"utilization" in $items} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$core_area > 0.0 ? $area / $core_area : 0.0}]
  if {abs($utilization - $plan(utilization)) > $plan(utilization_margin)} {
    fail utilization [format "%.2f%% against %.0f%% +- %.1f" [expr {100 * $utilization}] \
      [expr {100 * $plan(utilization)}] [expr {100 * $plan(utilization_margin)}]]
  }
}

# MACROS
if {"macros" in $items} {
  if {$level eq "lane_pair"} {
    if {[llength $srams] != 2} {
      fail macros "[llength $srams] capture SRAMs, not 2"
    } else {
      lassign $srams west_sram east_sram
      lassign [box_um [$west_sram getBBox]] left bottom right top
      if {abs($left - [um [$core xMin]]) > 0.01 || abs($top - [um [$core yMax]]) > 0.01} {
        fail macros "[$west_sram getName] is not in the north-west corner of the core"
      }
      lassign [box_um [$east_sram getBBox]] left bottom right top
      if {abs($right - [um [$core xMax]]) > 0.01 || abs($top - [um [$core yMax]]) > 0.01} {
        fail macros "[$east_sram getName] is not in the north-east corner of the core"
      }
    }
    foreach sram $srams {
      if {[$sram getOrient] ne "R0"} {
        fail macros "[$sram getName] is [$sram getOrient], not R0"
      }
    }
  } else {
    set partitions [instances_of lane_pair]
    if {[llength $partitions] != 4} {
      fail macros "[llength $partitions] partitions, not 4"
    }
    set previous {}
    foreach partition $partitions {
      if {[$partition getOrient] ne "R0"} {
        fail macros "[$partition getName] is [$partition getOrient], not R0"
      }
      if {$previous ne ""} {
        set channel [um [expr {[[$partition getBBox] xMin] - [[$previous getBBox] xMax]}]]
        if {$channel > 40.0 || $channel < 0.0} {
          fail macros [format "channel of %.2f um west of %s" $channel [$partition getName]]
        }
      }
      set previous $partition
    }
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {abs($ratio - $plan(aspect)) > 0.001} {
      fail macros [format "die ratio %.4f, not 3:1" $ratio]
    }
    foreach sram $srams {
      if {[$sram getOrient] ni {R0 MX}} {
        fail macros "[$sram getName] is [$sram getOrient]: its pins do not face north or south"
      }
      if {[um [expr {[[$sram getBBox] xMax] - [$core xMin]}]] > $plan(west_min)} {
        fail macros "[$sram getName] reaches beyond the west region"
      }
    }
  }
}

# KEEP-OUTS
# Each SRAM has a hard halo past its pin edge and a soft band beyond it,
# and no cell stands in the hard one.
if {"keepouts" in $items} {
  foreach sram $srams {
    lassign [box_um [$sram getBBox]] left bottom right top
    set pins_south [expr {[$sram getOrient] eq "R0"}]
    set hard {}
    set soft {}
    foreach blockage [$block getBlockages] {
      if {[$blockage getInstance] ne $sram} {
        continue
      }
      if {[$blockage isSoft]} {
        set soft [box_um [$blockage getBBox]]
      } else {
        set hard [box_um [$blockage getBBox]]
      }
    }
    if {$hard eq "" || $soft eq ""} {
      fail keepouts "[$sram getName] lacks its hard halo or its soft band"
      continue
    }
    if {$pins_south} {
      set halo [expr {$bottom - [lindex $hard 1]}]
      set room [expr {$bottom - [lindex $soft 1]}]
    } else {
      set halo [expr {[lindex $hard 3] - $top}]
      set room [expr {[lindex $soft 3] - $top}]
    }
    if {$halo < $plan(sram_halo) - 0.01 || $room < $plan(sram_pin_room) - 0.01} {
      fail keepouts [format "%s keeps %.2f um hard and %.2f um in all at its pins" [$sram getName] $halo $room]
    }
    lassign $hard hard_left hard_bottom hard_right hard_top
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
      }
      lassign [box_um [$inst getBBox]] cell_left cell_bottom cell_right cell_top
      if {$cell_left < $hard_right - 0.01 && $hard_left < $cell_right - 0.01
          && $cell_bottom < $hard_top - 0.01 && $hard_bottom < $cell_top - 0.01} {
        fail keepouts "[$inst getName] stands in the keep-out of [$sram getName]"
      }
    }
  }
}

# PIN SIDES
if {"pins" in $items} {
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      set found [ports $pattern]
      if {[llength $found] == 0} {
        fail pins "no port matches $pattern"
      }
      foreach bterm $found {
        if {[$bterm getSigType] in {POWER GROUND}} {
          continue
        }
        set actual [port_side $bterm]
        if {$actual ne $side} {
          fail pins "[$bterm getName] on the $actual edge, not $side"
        }
      }
    }
  }
  if {$level eq "lane_pair" && [llength $srams] == 2} {
    set gap_left [um [[[lindex $srams 0] getBBox] xMax]]
    set gap_right [um [[[lindex $srams 1] getBBox] xMin]]
    set sram_bottom [um [[[lindex $srams 0] getBBox] yMin]]
    foreach bterm [$block getBTerms] {
      lassign [box_um [$bterm getBBox]] left bottom right top
      set side [port_side $bterm]
      if {$side eq "north" && ($left < $gap_left || $right > $gap_right)} {
        fail pins "[$bterm getName] is not between the SRAMs"
      }
      if {$side in {west east} && $top > $sram_bottom} {
        fail pins "[$bterm getName] is not below the SRAMs"
      }
    }
    foreach {west east} {xw_in0 xe_out0 xw_in1 xe_out1 xw_out0 xe_in0 xw_out1 xe_in1} {
      for {set bit 0} {$bit < 14} {incr bit} {
        set west_port [$block findBTerm "$west\[$bit\]"]
        set east_port [$block findBTerm "$east\[$bit\]"]
        if {$west_port eq "NULL" || $east_port eq "NULL"} {
          continue
        }
        if {[[$west_port getBBox] yMin] != [[$east_port getBBox] yMin]} {
          fail pins "$west\[$bit\] and $east\[$bit\] are not level, so the link between copies bends"
        }
      }
    }
  }
  if {$level eq "driggs_tsc"} {
    set partitions [instances_of lane_pair]
    foreach bterm [$block getBTerms] {
      if {![regexp {^(adc|cor)_lane([0-9])} [$bterm getName] -> kind lane]} {
        continue
      }
      lassign [box_um [$bterm getBBox]] left bottom right top
      lassign [box_um [[lindex $partitions [expr {$lane / 2}]] getBBox]] partition_left - partition_right -
      if {$left < $partition_left || $right > $partition_right} {
        fail pins "[$bterm getName] is not in line with its partition"
      }
    }
    set clock [$block findBTerm core_clk]
    if {$clock ne "NULL"} {
      set center [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2.0}]
      if {abs($center - ([$die xMin] + [$die xMax]) / 2.0) > 0.01 * [$die dx]} {
        fail pins "core_clk is not at the middle of the north edge"
      }
    }
    foreach pattern {fbus_in* fbus_out*} {
      foreach bterm [ports $pattern] {
        if {[[$bterm getBBox] yMax] > [$die yMin] + 0.25 * [$die dy]} {
          fail pins "[$bterm getName] is not low on its edge"
        }
      }
    }
  }
}

# ROUTING LAYERS
# The flow's settings, the layers of the signal pins and those of the supply pins.
if {"layers" in $items} {
  set tech [ord::get_db_tech]
  if {$::env(MAX_ROUTING_LAYER) ne $signal_top} {
    fail layers "signals routed up to $::env(MAX_ROUTING_LAYER), not $signal_top"
  }
  set top_number [[$tech findLayer $signal_top] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply && [$layer getName] ne $supply_layer} {
          fail layers "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
        }
        if {!$supply && [$layer getRoutingLevel] > $top_number} {
          fail layers "[$bterm getName] on [$layer getName], above $signal_top"
        }
      }
    }
  }
}

# SCAN
# The scan ports; the chains are stitched later.
if {"scan" in $items} {
  foreach name {scan_en test_mode} {
    if {[$block findBTerm $name] eq "NULL"} {
      fail scan "no port $name"
    }
  }
  foreach name {scan_in scan_out} {
    if {[llength [ports "$name\\\[*"]] != $scan_width} {
      fail scan "[llength [ports "$name\\\[*"]] $name ports, not $scan_width"
    }
  }
}

# SCAN CHAINS
# Every flop is a scan flop with its enable on scan_en, and each chain runs
# from scan_in to scan_out through SCD pins. Buffers and delay cells that
# repair put on the way are followed.
proc passes_through {inst} {
  regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

proc inverts {inst} {
  string match sg13g2_inv* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Stops reached from a net through buffers and inverters: the SCD pins and
# scan output ports, each with the number of inversions on the way.
proc chain_stops {net} {
  set stops {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend stops [list $inst $inverted]
      } elseif {[passes_through $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next [expr {$inverted ^ [inverts $inst]}]
        }
      }
    }
  }
  return $stops
}

proc driven_from_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![passes_through $driver]} {
      return 0
    }
    set inverted [expr {$inverted ^ [inverts $driver]}]
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

if {"chains" in $items} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $plan(scan_twins) $master]} {
      fail chains "[$inst getName] is a $master, not a scan flop"
    } elseif {$master in [dict values $plan(scan_twins)]} {
      dict set scan_flops $inst 0
      if {![driven_from_port [[$inst findITerm SCE] getNet] scan_en]} {
        fail chains "[$inst getName] has its scan enable off scan_en"
      }
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $scan_width} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set stops [expr {$net eq "NULL" ? {} : [chain_stops $net]}]
      if {[llength $stops] != 1} {
        fail chains "chain $chain breaks after $length flops, at [llength $stops] next stops"
        break
      }
      lassign [lindex $stops 0] stop inverted
      if {$inverted} {
        fail chains "chain $chain is inverted on the way to $stop, after $length flops"
        break
      }
      if {$stop eq "scan_out\[$chain\]"} {
        break
      }
      if {[string match scan_out* $stop] || ![dict exists $scan_flops $stop] || [dict get $scan_flops $stop]} {
        fail chains "chain $chain leaves its path after $length flops, at $stop"
        break
      }
      dict set scan_flops $stop 1
      incr length
      set net [[$stop findITerm Q] getNet]
    }
    lappend lengths $length
  }
  set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$unchained} {
    fail chains "$unchained scan flops are on no chain"
  }
  puts "Chains of [join $lengths {, }] flops"
}

# WEST UNIT REGIONS
# Revision B holds each west unit to a region named after it. Each region is
# one box in the core, clear of the partitions, of the other units' boxes
# and of the frozen top's regions (wrap register, apply register, frame bus
# stages), and every register of the unit is a member and stands inside.
# The logger's region holds the two SRAMs that it writes.
if {"regions" in $items} {
  set units {u_apb_bridge u_access_engine u_telemetry_logger u_register_bank u_cordic u_dump_reader
             u_loop_estimator u_shadow_delays}
  set blocks [instances_of lane_pair]
  set placed {}
  foreach region [$block getRegions] {
    if {[$region getName] ni $units} {
      foreach box [$region getBoundaries] {
        lappend placed [list [$region getName] $box]
      }
    }
  }
  foreach unit $units {
    set region NULL
    foreach candidate [$block getRegions] {
      if {[$candidate getName] eq $unit} {
        set region $candidate
      }
    }
    if {$region eq "NULL"} {
      fail regions "no region $unit"
      continue
    }
    set boundaries [$region getBoundaries]
    if {[llength $boundaries] != 1} {
      fail regions "region $unit has [llength $boundaries] boxes, not one"
      continue
    }
    set box [lindex $boundaries 0]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail regions "region $unit reaches out of the core"
    }
    foreach other [concat $blocks $placed] {
      set other_box [expr {[llength $other] == 2 ? [lindex $other 1] : [$other getBBox]}]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        set name [expr {[llength $other] == 2 ? "region [lindex $other 0]" : [$other getName]}]
        fail regions "region $unit overlaps $name"
      }
    }
    lappend placed [list $unit $box]
    set members 0
    set strays {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match $unit.* [$inst getName]] || ![string match *df* [$master getName]]} {
        continue
      }
      incr members
      set cell [$inst getBBox]
      set member [$inst getRegion]
      if {$member eq "NULL" && [$inst getGroup] ne "NULL"} {
        set member [[$inst getGroup] getRegion]
      }
      if {$member eq "NULL" || [$member getName] ne $unit
          || [$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
        lappend strays [$inst getName]
      }
    }
    if {!$members} {
      fail regions "no register of $unit"
    } elseif {[llength $strays]} {
      fail regions "[llength $strays] of $members registers of $unit stand outside its region, first [lindex $strays 0]"
    }
    puts [format "Region %s: %d registers in %.1f %.1f %.1f %.1f um" $unit $members {*}[box_um $box]]
  }
}

if {$failures} {
  puts "$failures floorplan check(s) failed on $path"
  exit 1
}
puts "PASS floorplan of $level: $items"
