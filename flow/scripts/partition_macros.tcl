source [file join $::env(FLOW_SCRIPTS) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# CAPTURE SRAMS
# Local lane 0 takes the north-west corner and lane 1 the north-east one. R0
# puts the pins on the south edge, facing the logic.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "expected two capture SRAMs, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set sram_y [expr {$core_top - $sram_height}]

place_macro -macro_name [lindex $srams 0] -location [list $core_left $sram_y] -orientation R0 -exact
place_macro -macro_name [lindex $srams 1] -location [list [expr {$core_right - $sram_width}] $sram_y] \
  -orientation R0 -exact

# KEEP-OUTS
# A hard halo on the side that faces the logic, and a soft one below the pins.
# The soft one keeps global placement away, so that the read-data registers,
# and later the hold buffers on address and enables, find room at the pins.
foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  if {$left - $core_left < 1.0} {
    set halo_left $left
    set halo_right [expr {$right + $plan(sram_halo)}]
  } else {
    set halo_left [expr {$left - $plan(sram_halo)}]
    set halo_right $right
  }
  create_blockage -region [list $halo_left [expr {$bottom - $plan(sram_halo)}] $halo_right $core_top] -inst $name
  create_blockage -region [list $halo_left [expr {$bottom - $plan(sram_pin_room)}] $halo_right \
    [expr {$bottom - $plan(sram_halo)}]] -inst $name -soft
}
