source [file join $::env(FLOW_SCRIPTS) top_macros.tcl]

# WEST UNITS
# Each west unit is held to a region of its own, chosen from its connections
# (floorplan document, Revision B). The APB bridge sits by the APB pins, the
# access engine between it and the north band, the logger around the two
# SRAMs it writes, and the register bank, CORDIC, dump reader, loop and
# shadow delays in the north band over partition 0 in the order of their
# data flow. The band above partition 0's lane pins and the band above
# partition 1's stay free for the lane input stages, the wrap register keeps
# its strip, and the top rows of the north band stay free for the clock
# trunk.
set sram_bottom $core_top
set sram_top $core_bottom
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set sram_bottom [expr {min($sram_bottom, [$box yMin] / double($dbu))}]
  set sram_top [expr {max($sram_top, [$box yMax] / double($dbu))}]
}
set pair_centers {}
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  lappend pair_centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
lassign $pair_centers center0 center1
set lane_room 130.0      ;# half width of the free band above a partition's lane pins
set apb_width 220.0
set logger_reach 100.0   ;# logger rows beyond each SRAM's pin edge
set trunk_rows 6         ;# free rows along the top of the north band
set west_north [expr {$sram_top + $logger_reach}]
set wrap_left [expr {$west_right - 60.0}]   ;# the wrap register's strip, level with partition 0's west pins
set band_top [expr {$core_top - $trunk_rows * $plan(row_height)}]

set unit_boxes [dict create \
  u_apb_bridge       [list $core_left $west_north [expr {$core_left + $apb_width}] $band_top] \
  u_access_engine    [list [expr {$core_left + $apb_width}] $west_north $wrap_left $north_bottom] \
  u_telemetry_logger [list $core_left [expr {$sram_bottom - $logger_reach - $plan(sram_pin_room)}] $west_right $west_north] \
  u_register_bank    [list $west_right $north_bottom [expr {$center0 - 380.0}] $band_top] \
  u_cordic           [list [expr {$center0 - 380.0}] $north_bottom [expr {$center0 - $lane_room}] $band_top] \
  u_dump_reader      [list [expr {$center0 + $lane_room}] $north_bottom [expr {$center0 + 390.0}] $band_top] \
  u_loop_estimator   [list [expr {$center0 + 390.0}] $north_bottom [expr {$center0 + 670.0}] $band_top] \
  u_shadow_delays    [list [expr {$center0 + 670.0}] $north_bottom [expr {$center1 - $lane_room}] $band_top]]

# UNIT MEMBERS
# Synthesis keeps the unit's name on its registers only. A logic cell joins
# the unit whose registers alone its fan-out reaches, found by walking back
# from each register's data inputs, and a clock gate the unit whose registers
# alone it clocks.
proc fanin_cells {inst} {
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [[$driver getMaster] isSequential] || [string match sg13g2_tie* [$master getName]]} {
        continue
      }
      lappend found $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

set owners {}
set registers {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $unit_boxes $unit] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend registers $unit $inst
  foreach cell [fanin_cells $inst] {
    dict set owners [$cell getName] $unit 1
  }
  set clock_pin [$inst findITerm CLK]
  set clock [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
  if {$clock ne "NULL"} {
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set owners [[$iterm getInst] getName] $unit 1
      }
    }
  }
}

foreach unit [dict keys $unit_boxes] {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  lassign [lmap value [dict get $unit_boxes $unit] {expr {round($value * $dbu)}}] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  set count 0
  foreach inst [dict get $registers $unit] {
    $region addInst $inst
    incr count
  }
  set logic 0
  dict for {name units} $owners {
    if {[dict keys $units] eq [list $unit]} {
      set inst [$block findInst $name]
      if {[$inst getRegion] eq "NULL" && ![string match u_*.* $name]} {
        $region addInst $inst
        incr logic
      }
    }
  }
  puts [format "Region %s holds %d registers and %d logic cells in %s um" $unit $count $logic \
    [join [lmap value [dict get $unit_boxes $unit] {format %.1f $value}] " "]]
}
