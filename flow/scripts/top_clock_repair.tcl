set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANE INPUT REGISTERS
# The lane inputs are timed against the clock pin with no least delay, so the
# registers that sample them (u_adc_input.sampled) are clocked early, from the
# trunk nearest them, eight to a new leaf. Clocked with the others, some 3.5 ns
# after the pin at the slow corner, they would need more delay in front of them
# than setup leaves. The falling-edge stage behind them (u_adc_input.raw_lanes)
# stays on the tree: it takes each sample half a cycle after these registers
# and launches it half a cycle before the partitions take it.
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

# SRAM CLOCKS
# Each SRAM clock pin gets a leaf cell of its own beside it, of the same
# kind as the register leaf nearest the pin and driven from the same net, so
# the SRAM is clocked with the registers at its pins. Hung on a register leaf
# instead, a pin some 300 um from that leaf's driver slowed the edges of its
# registers beyond the clock slew limit.
set register_leaves {}
foreach entry $trunk {
  lassign $entry net depth x y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend register_leaves [$driver getInst]
        }
      }
      break
    }
  }
}
set index 0
foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set nearest_distance inf
  foreach leaf $register_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set source NULL
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set source [$input getNet]
    }
  }
  set leaf [odb::dbInst_create $block [$nearest getMaster] "clock_sram_leaf$index"]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_sram_net$index"]
  $net setSigType CLOCK
  foreach pin [$leaf getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
      $pin connect $source
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  puts [format "Clock tree: %s on a leaf of its own beside %s, %.1f um away" [[$iterm getInst] getName] \
    [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}
set ::sram_clock_pins {}

set inputs {}
foreach inst [$block getInsts] {
  if {[string match {u_adc_input.sampled*} [$inst getName]]} {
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
  set net [odb::dbNet_create $block "clock_input_net$index"]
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
# FALLING-EDGE STAGE
# The lane stage behind the input registers is clocked midway between them
# and the partitions' registers, so that both of its links keep close to half
# a cycle of margin for setup and for hold. Clocked with the top's other
# registers it would fire only some 0.65 ns before the input registers' next
# edge. Its flops leave the tree builder's inverter copies for inverter
# leaves of their own, eight to a leaf, on the trunk net within reach whose
# arrival comes nearest the midpoint.
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
set input_arrival [mean_arrival [get_pins u_adc_input.sampled*/CLK]]
set late_pins {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {![regexp {^(u_adc_input\.|u_pair)} [get_full_name $pin]] && [string match *df* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend late_pins $pin
  }
}
set register_arrival [mean_arrival $late_pins]
set target [expr {($input_arrival + $register_arrival) / 2.0}]
puts [format "Clock tree: input registers at %.2f ns, other registers at %.2f ns, falling-edge stage aimed at %.2f ns" \
  $input_arrival $register_arrival $target]

set falling {}
foreach inst [$block getInsts] {
  if {[string match {u_adc_input.raw_lanes*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend falling [list $x $y $inst]
  }
}
set falling [lsort -integer -index 0 $falling]
set old_drivers {}
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set reach [expr {round(300 * $dbu)}]
for {set first 0} {$first < [llength $falling]} {incr first 8} {
  set cluster [lrange $falling $first [expr {$first + 7}]]
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / double([llength $cluster]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / double([llength $cluster]))}]
  set best {}
  set best_error inf
  foreach entry $trunk {
    lassign $entry net depth driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set driver_pin {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driver_pin eq ""} {
      continue
    }
    set error [expr {abs([get_property $driver_pin arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no clock net within reach of the falling-edge flops at [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  set index [expr {$first / 8}]
  set leaf [odb::dbInst_create $block $inverter_master "clock_falling_leaf$index"]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_falling_net$index"]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $best
  [$leaf findITerm Y] connect $net
  foreach entry $cluster {
    set iterm [[lindex $entry 2] findITerm CLK]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
      error "falling-edge flop [[lindex $entry 2] getName] has no clock net"
    }
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} {
        dict set old_drivers [[$driver getInst] getName] 1
      }
    }
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "Clock tree: falling-edge flops %d to %d on an inverter leaf from %s, %.0f ps from the aim" $first \
    [expr {$first + [llength $cluster] - 1}] [$best getName] [expr {1000 * $best_error}]]
}

# The inverter copies that drove the stage, and any tree cell left with no
# load behind them, go.
proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set removed 0
set queue [dict keys $old_drivers]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set output [output_net_of $inst]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
  foreach input $inputs {
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$input getBTerms]] == 0} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend queue [[$iterm getInst] getName]
        }
      }
    }
  }
}
puts "Clock tree: $removed cells that drove only the falling-edge stage removed"

detailed_placement

source [file join $::env(FLOW_SCRIPTS) clock_repair.tcl]

# SHIFT MODE RESETS
# In test mode the reset pins reach the registers through the synchronizers'
# bypass, bounded by one core period. The flow's constraints hold test_mode
# at 0, so these paths are repaired here with it at 1.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# HOLD
# Hold is repaired once more after the shift-mode resets, which may have
# shortened paths.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
