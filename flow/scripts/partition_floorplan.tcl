source [file join $::env(FLOW_SCRIPTS) plan.tcl]

# The floorplan step repairs timing before any later step bars cells, so the
# barred cells are set here too.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
# Flops count at the area of their scan twins, which replace them after the
# floorplan, so that the core holds the scan netlist at the planned utilization.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $plan(scan_twins) [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $plan(scan_twins) [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $sram_area) / $plan(utilization)}]

# CORE SHAPE
# The top die is 3:1 with four partitions in a row, so the partition width
# follows from its height: W = 0.75 H + K, and W H is the core area.
set offset [expr {(6.0 * $plan(partition_margin_y) + 3.0 * ($plan(south_band) + $plan(north_band))
                   + 6.0 * $plan(top_margin_y) - 2.0 * $plan(top_margin_x)
                   - 5.0 * $plan(channel) - $plan(west_min)) / 4.0 - 2.0 * $plan(partition_margin_x)}]
set height [expr {(-$offset + sqrt($offset * $offset + 3.0 * $core_area)) / 1.5}]
set core_height [snap_up $height $plan(row_height)]
set core_width [snap_down [expr {$core_area / $core_height}] $plan(site_width)]

set die_width [expr {$core_width + 2.0 * $plan(partition_margin_x)}]
set die_height [expr {$core_height + 2.0 * $plan(partition_margin_y)}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $plan(partition_margin_x) $plan(partition_margin_y) \
  [expr {$die_width - $plan(partition_margin_x)}] [expr {$die_height - $plan(partition_margin_y)}]]

# REPORT
set report [open [file join $::env(REPORTS_DIR) floorplan_sizes.txt] w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "sram_area_um2 %.1f" $sram_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "utilization %.4f" $utilization]
close $report
puts [format "Partition core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
