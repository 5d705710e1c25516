source [file join $::env(FLOW_SCRIPTS) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

# PARTITIONS
# Partition 0 to 3 from west to east, all R0, above the south band, with a
# channel east of each one. The channel east of partition 3 carries the wrap
# links to and from its east pins.
set partitions [instances_of $block lane_pair]
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set partition_y [expr {$core_bottom + [snap_up $plan(south_band) $plan(row_height)]}]

set x [expr {$core_right - $plan(channel) - 4.0 * $partition_width - 3.0 * $plan(channel)}]
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $plan(channel)}]
}

# PLAIN CHANNELS
set channel_top [expr {$partition_y + $partition_height}]
set x [expr {$core_right - 4.0 * $partition_width - 5.0 * $plan(channel)}]
for {set channel 0} {$channel < 5} {incr channel} {
  create_blockage -region [list $x $partition_y [expr {$x + $plan(channel)}] $channel_top]
  set x [expr {$x + $plan(channel) + $partition_width}]
}

# TELEMETRY SRAMS
# Back to back at mid height against the west edge: the lower one R0 with
# its pins facing south, the upper one MX with its pins facing north, so that
# both face the logic of the west region.
set srams [instances_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $srams] != 2} {
  error "expected two telemetry SRAMs, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set middle [snap_down [expr {($core_bottom + $core_top) / 2.0}] $plan(row_height)]

place_macro -macro_name [lindex $srams 0] -location [list $core_left [expr {$middle - $sram_height}]] \
  -orientation R0 -exact
place_macro -macro_name [lindex $srams 1] -location [list $core_left $middle] -orientation MX -exact

# SRAM KEEP-OUTS
# A hard halo on the east side and at the pin edge, and a soft band beyond
# the pins that keeps room for the read-data registers and hold buffers.
foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set halo_right [expr {$right + $plan(sram_halo)}]
  if {[$inst getOrient] eq "R0"} {
    create_blockage -inst $name -region [list $left [expr {$bottom - $plan(sram_halo)}] $halo_right $top]
    create_blockage -inst $name -soft -region [list $left [expr {$bottom - $plan(sram_pin_room)}] \
      $halo_right [expr {$bottom - $plan(sram_halo)}]]
  } else {
    create_blockage -inst $name -region [list $left $bottom $halo_right [expr {$top + $plan(sram_halo)}]]
    create_blockage -inst $name -soft -region [list $left [expr {$top + $plan(sram_halo)}] \
      $halo_right [expr {$top + $plan(sram_pin_room)}]]
  }
}

# PLACEMENT REGIONS
# Registers whose place the timing plan fixes are held to regions by name.
# The placer would otherwise leave the wrap register W midway between
# partition 3 and partition 0, the apply register near the west region and
# the frame bus stages in the middle of the south band. The west units are
# left to the placer: held in the west region, they crowd its north-east
# corner, where every trunk enters the north band.
proc place_in_region {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  odb::dbBox_create $region $left $bottom $right $top
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  puts "Region $name holds $members cells"
}

set west_right [expr {[[[$block findInst [lindex $partitions 0]] getBBox] xMin] / double($dbu) - $plan(channel)}]
set south_top [expr {$core_bottom + [snap_up $plan(south_band) $plan(row_height)]}]
set north_bottom [expr {$partition_y + $partition_height}]

# The apply register sits mid north band, so that its four legs to the
# partitions are alike.
set middle_x [expr {($core_left + $core_right) / 2.0}]
place_in_region $block apply [list [expr {$middle_x - 20.0}] $north_bottom [expr {$middle_x + 20.0}] \
  [expr {$north_bottom + 20.0}]] {u_shadow_delays.apply*}

# W sits in the west region, level with partition 0's west exchange pins.
set exchange_low $core_top
set exchange_high $core_bottom
foreach iterm [[$block findInst [lindex $partitions 0]] getITerms] {
  if {[string match xw_* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    set exchange_low [expr {min($exchange_low, [$box yMin] / double($dbu))}]
    set exchange_high [expr {max($exchange_high, [$box yMax] / double($dbu))}]
  }
}
place_in_region $block wrap [list [expr {$west_right - 60.0}] $exchange_low $west_right $exchange_high] \
  {u_wrap_register.*}

# Frame bus stage 1 at the west end of the south band, stage 2 at the east end.
place_in_region $block frame_west [list $core_left $core_bottom [expr {$core_left + 300.0}] $south_top] \
  {u_frame_bus.west_*}
place_in_region $block frame_east [list [expr {$core_right - 300.0}] $core_bottom $core_right $south_top] \
  {u_frame_bus.bus_out*}
