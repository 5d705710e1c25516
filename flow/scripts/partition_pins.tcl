source [file join $::env(FLOW_SCRIPTS) plan.tcl]
lassign $plan(partition_pin_layers) horizontal_layer vertical_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set track [expr {[[[ord::get_db_tech] findLayer $horizontal_layer] getPitchY] / double($dbu)}]

set sram_left_edge $die_width
set sram_right_edge 0.0
set sram_bottom [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_256x16* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set sram_bottom [expr {min($sram_bottom, [$box yMin] / double($dbu))}]
  if {[$box xMin] / double($dbu) < $die_width / 2.0} {
    set sram_left_edge [expr {[$box xMax] / double($dbu)}]
  } else {
    set sram_right_edge [expr {[$box xMin] / double($dbu)}]
  }
}

proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  lsort -dictionary $bits
}

# EXCHANGE PINS
# Each west pin faces the east pin that it joins in the neighbouring copy,
# so interior links run straight across the channel: xw_in to xe_out and
# xw_out to xe_in, bit for bit.
set pairs {xw_in0 xe_out0 xw_in1 xe_out1 xw_out0 xe_in0 xw_out1 xe_in1}
set pitch [expr {3 * $track}]
set y [snap_down [expr {$sram_bottom - $plan(sram_pin_room) - $pitch}] $track]
foreach {west east} $pairs {
  foreach west_bit [bus_bits $west*] east_bit [bus_bits $east*] {
    place_pin -pin_name $west_bit -layer $horizontal_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east_bit -layer $horizontal_layer -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# NORTH PINS
# Lane inputs, controls and read-back between the two SRAMs.
set north {}
foreach pattern {core_clk core_rst_n pair_index* raw_lane* dump dump_sel* dump_word* dly_lane* dly_apply
                 capture cfg_* scan_* test_mode} {
  lappend north {*}[bus_bits $pattern]
}
set left [expr {$sram_left_edge + $plan(sram_halo) + $plan(channel) / 2.0}]
set right [expr {$sram_right_edge - $plan(sram_halo) - $plan(channel) / 2.0}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $left $right] -pin_names $north

# SOUTH PINS
set_io_pin_constraint -region bottom:* -pin_names [concat [bus_bits cor_lane*] [bus_bits cor_valid]]
