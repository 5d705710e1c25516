source [file join $::env(FLOW_SCRIPTS) plan.tcl]

# The floorplan step repairs timing before any later step bars cells, so the
# barred cells are set here too.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION AND SRAM SIZES
set partition_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lane_pair"} {
    incr partition_count
    set partition_width [expr {[$master getWidth] / double($dbu)}]
    set partition_height [expr {[$master getHeight] / double($dbu)}]
  }
}
if {$partition_count != 4} {
  error "expected four partitions, found $partition_count"
}

# NORTH BAND TRUNKS
# Every net on a partition pin of the north edge runs east-west in the band,
# except the lane inputs, which drop straight from their input registers. The
# wrap links from partition 3 and to it run there too. Each net takes one
# Metal3 or Metal5 track, and the band keeps them to 60% of those tracks.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_pair"} {
    lappend names [$inst getName]
  }
}
set partitions [lmap name [lsort -dictionary $names] {$block findInst $name}]
set last [lindex $partitions end]
set trunks {}
foreach inst $partitions {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match raw_lane* $pin]} {
      continue
    }
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set on_north [expr {[$box yMax] >= [$master getHeight]}]
    set on_wrap [expr {$inst eq $last && [string match xe_* $pin]}]
    if {$on_north || $on_wrap} {
      dict set trunks [$net getName] 1
    }
  }
}
set tech [ord::get_db_tech]
set tracks_per_um [expr {$dbu / double([[$tech findLayer Metal3] getPitchY]) + $dbu / double([[$tech findLayer Metal5] getPitchY])}]
set trunk_band [expr {[dict size $trunks] / (0.6 * $tracks_per_um)}]

# REGIONS
# The die is fixed (plan.tcl, derived in the floorplan document). Its height
# holds the south band, the partition, the north band and the margins; its
# width the west region, the four partitions and the five channels. The
# floorplan stops where the partition's outline or the trunks no longer fit
# the fixed figures.
lassign $plan(top_die) die_width die_height
set core_width [expr {$die_width - 2.0 * $plan(top_margin_x)}]
set core_height [expr {$die_height - 2.0 * $plan(top_margin_y)}]
set south_band $plan(south_band)
set north_band [expr {$core_height - $south_band - $partition_height}]
if {abs($north_band - $plan(north_band)) > 0.005} {
  error [format "north band %.2f um, the plan has %.2f um: the partition is %.2f um high" \
    $north_band $plan(north_band) $partition_height]
}
if {$trunk_band > $north_band} {
  error [format "the north band trunks need %.2f um, the band is %.2f um" $trunk_band $north_band]
}
set west_width [expr {$core_width - 4.0 * $partition_width - 5.0 * $plan(channel)}]
if {$west_width < $plan(west_min)} {
  error [format "west region %.2f um, below %.0f um" $west_width $plan(west_min)]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $plan(top_margin_x) $plan(top_margin_y) \
  [expr {$die_width - $plan(top_margin_x)}] [expr {$die_height - $plan(top_margin_y)}]]

# REPORT
set report [open [file join $::env(REPORTS_DIR) floorplan_sizes.txt] w]
puts $report [format "partition_um %.2f %.2f" $partition_width $partition_height]
puts $report [format "south_band_um %.2f" $south_band]
puts $report [format "north_band_um %.2f" $north_band]
puts $report [format "north_trunks %d" [dict size $trunks]]
puts $report [format "north_trunk_band_um %.2f" $trunk_band]
puts $report [format "west_region_um %.2f" $west_width]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
close $report
puts [format "Top die %.2f x %.2f um, west region %.2f um, bands %.2f and %.2f um" \
  $die_width $die_height $west_width $south_band $north_band]
