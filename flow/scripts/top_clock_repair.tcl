set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANE INPUT REGISTERS
# The lane inputs are timed against the clock pin with no least delay, so an
# input register clocked with the others, some 3.5 ns after the pin at the
# slow corner, needs that much delay in front of it at the slow corner and
# half as much at the fast one, and the two no longer fit between the setup
# and hold bounds. The input registers are therefore clocked early, from the
# trunk nearest them, eight to a new leaf, and the delay that hold needs moves
# to their paths into the partitions, which scale with the clock.
set trunk {}
set queue [list [[$block findBTerm core_clk] getNet] 0 0]
while {[llength $queue]} {
  set queue [lassign $queue net depth inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set inverted_out [expr {$inverted ^ [string match *_inv_* $master]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {!$inverted_out} {
          lassign [$inst getLocation] x y
          lappend trunk [list [$output getNet] [expr {$depth + 1}] $x $y]
        }
        lappend queue [$output getNet] [expr {$depth + 1}] $inverted_out
      }
    }
  }
}

set inputs {}
foreach inst [$block getInsts] {
  if {[string match {u_adc_input.raw_lanes*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend inputs [list $x $y $inst]
  }
}
set inputs [lsort -integer -index 0 $inputs]
set reach [expr {round(200 * $dbu)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
for {set first 0} {$first < [llength $inputs]} {incr first 8} {
  set cluster [lrange $inputs $first [expr {$first + 7}]]
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / double([llength $cluster]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / double([llength $cluster]))}]
  set best {}
  foreach entry $trunk {
    lassign $entry net depth driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach && ($best eq "" || $depth < [lindex $best 1])} {
      set best $entry
    }
  }
  if {$best eq ""} {
    error "no clock net within reach of the input registers at [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  set index [expr {$first / 8}]
  set leaf [odb::dbInst_create $block $buffer_master "clock_input_leaf$index"]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_input_leaf$index"]
  $net setSigType CLOCK
  [$leaf findITerm A] connect [lindex $best 0]
  [$leaf findITerm X] connect $net
  foreach entry $cluster {
    set iterm [[lindex $entry 2] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "Clock tree: input registers %d to %d on %s, trunk depth %d" $first \
    [expr {$first + [llength $cluster] - 1}] [[lindex $best 0] getName] [lindex $best 1]]
}
detailed_placement

source [file join $::env(FLOW_SCRIPTS) clock_repair.tcl]

# LANE INPUT HOLD
# The lane bits need about 3.5 ns of buffers on their way into the
# partitions at the slow corner, since the delay cells are barred. The first
# repair stops at its buffer limit well short of that, so hold is repaired
# again with a higher limit.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
