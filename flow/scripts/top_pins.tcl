source [file join $::env(FLOW_SCRIPTS) plan.tcl]
lassign $plan(top_pin_layers) horizontal_layer vertical_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set tech [ord::get_db_tech]
set column_pitch [expr {4 * [[$tech findLayer $vertical_layer] getPitchX] / double($dbu)}]
set row_pitch [expr {2 * [[$tech findLayer $horizontal_layer] getPitchY] / double($dbu)}]

# PARTITION COLUMNS
set centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_pair"} {
    set box [$inst getBBox]
    lappend centers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  }
}
set centers [lmap entry [lsort -dictionary -index 0 $centers] {lindex $entry 1}]

# PIN ORDER FILES
# Each line gives an edge and a port. North and south pins of lanes 2p and
# 2p+1 are centred on partition p in file order, others on the middle of the
# edge. West and east pins run up from the bottom of the core.
set rows {}
foreach path $::env(PIN_ORDER_FILES) {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      lappend rows $line
    }
  }
  close $file
}

proc place_run {pins edge center layer pitch die_width die_height} {
  set x [expr {$center - ([llength $pins] - 1) * $pitch / 2.0}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list [snap_down $x $pitch] $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

foreach edge {north south} {
  set groups [dict create middle {}]
  foreach row $rows {
    lassign $row pin_edge pin
    if {$pin_edge ne $edge} {
      continue
    }
    if {[regexp {_lane([0-9]+)} $pin -> lane]} {
      dict lappend groups [expr {$lane / 2}] $pin
    } else {
      dict lappend groups middle $pin
    }
  }
  dict for {group pins} $groups {
    set center [expr {$group eq "middle" ? $die_width / 2.0 : [lindex $centers $group]}]
    place_run $pins $edge $center $vertical_layer $column_pitch $die_width $die_height
  }
}

foreach edge {west east} {
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set y [snap_up [expr {$core_bottom + $row_pitch}] $row_pitch]
  foreach row $rows {
    lassign $row pin_edge pin
    if {$pin_edge eq $edge} {
      place_pin -pin_name $pin -layer $horizontal_layer -location [list $x $y] -force_to_die_boundary
      set y [expr {$y + $row_pitch}]
    }
  }
}

# APB, APB RESET AND TEST
# On the west edge above the SRAM stack, in the order that place_pins finds.
# The core reset enters beside core_clk instead (pin order file): in test mode
# it drives every core register through the synchronizer's bypass within one
# core period, which it could not do from the west edge.
set sram_top 0.0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set west_pins [get_ports {apb_* scan_* test_mode}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$sram_top + $plan(sram_pin_room)}] $core_top] \
  -pin_names $west_pins
