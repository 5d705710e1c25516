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

# OUTLINE
# The die is fixed (plan.tcl, derived in the floorplan document); the
# utilization that the synthesized area gives in it is reported, and the
# floorplan stops where it would leave too little room for the tree and the
# repairs.
lassign $plan(partition_die) die_width die_height
set core_width [expr {$die_width - 2.0 * $plan(partition_margin_x)}]
set core_height [expr {$die_height - 2.0 * $plan(partition_margin_y)}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
if {$utilization > $plan(utilization_max)} {
  error [format "partition utilization %.1f%% in the fixed outline, above %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $plan(utilization_max)}]]
}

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
