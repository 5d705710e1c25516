set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that the steps below add join the region of their neighbours before
# each legalization, so that it does not move them away.
proc legalize {} {
  source [file join $::env(FLOW_SCRIPTS) top_b_region_keep.tcl]
  detailed_placement
}

# TREE CELLS IN REGIONS
# The tree builder places its buffers among their sinks, and legalization
# then moves those that stand in a unit's region out of it, up to 400 um
# from their sinks. A tree cell whose loads all belong to one region joins
# it and goes back to their centre; parents follow in later passes.
for {set pass 0} {$pass < 6} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
    if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set regions {}
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        dict set regions [[$iterm getInst] getRegion] 1
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set regions [dict keys $regions]
    if {[llength $regions] == 1 && $regions ne "NULL"} {
      $regions addInst $inst
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      incr joined
    }
  }
  puts "Clock tree: $joined tree cells joined the region of their loads"
  if {!$joined} {
    break
  }
}
legalize

# TIMING OF THE TREE
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return 0.0
}

proc mean_of {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# REGISTERS BELOW A NET
# The rising-edge register clock pins below a clock net, through buffers,
# inverters (in pairs) and, unless told not to, clock gates.
proc clock_sinks {net {through_gates 1}} {
  set pins {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_|inv_)} $master] || ($through_gates && [string match *lgcp* $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inverted ^ [string match *_inv_* $master]}]
          }
        }
      } elseif {!$inverted && [string match *df* $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# AIM
# The partitions' registers on port paths, which the top's registers talk
# to, are clocked at their pin's arrival plus the mean insertion that the
# slow view's session wrote beside the view. The view's own least and most
# clock tree paths span every register of the partition, and the clock
# power stage of the ECO moves them where the port registers stay. The
# top's registers aim there too.
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *lane_pair_slow.lib]
set ports [file rootname $view].ports
if {![file exists $ports]} {
  error "no port register arrivals beside $view"
}
set file [open $ports]
set text [read $file]
close $file
if {![regexp {mean_arrival_ns ([0-9.]+)} $text -> insertion]} {
  error "no mean arrival in $ports"
}
set target [expr {[mean_of [get_pins u_pair*/core_clk]] + $insertion}]
puts [format "Clock tree: partition pins at %s ns, registers inside %.3f ns later, top registers aimed at %.3f ns" \
  [join [lmap pin [get_pins u_pair*/core_clk] {format %.3f [get_property $pin arrival_max_rise]}] " "] $insertion $target]

# BALANCE
# Each tap is delayed by whole buffers, placed beside it in front of it,
# until the mean arrival of its registers behind no clock gate comes within
# half a buffer of the aim.
set delay_master [[ord::get_db] findMaster sg13g2_buf_8]
set added 0
foreach tap [lsort [lmap inst [$block getInsts] {expr {[string match clock_tap_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $tap]
  set sinks [clock_sinks [[$inst findITerm X] getNet] 0]
  if {![llength $sinks]} {
    continue
  }
  set step 0.0
  for {set count 0} {$count < 24} {incr count} {
    set mean [mean_of $sinks]
    if {$count > 0} {
      set step [expr {$mean - $last}]
    }
    if {$target - $mean < max(0.03, $step / 2.0)} {
      break
    }
    set last $mean
    set input [$inst findITerm A]
    set source [$input getNet]
    set net [odb::dbNet_create $block ${tap}_delay${count}_net]
    $net setSigType CLOCK
    set delay [odb::dbInst_create $block $delay_master ${tap}_delay$count]
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    incr added
  }
  puts [format "Clock tree: %s, %d registers at %.3f ns after %d delays" $tap [llength $sinks] $mean $count]
}
puts "Clock tree: $added delay buffers in front of the taps"
estimate_parasitics -placement

# CLOCK GATES
# The tree builder makes the branch behind each clock gate apart, so the
# gate's registers come late by that branch's own insertion. Once the taps
# are balanced, each gate's
# clock input moves up the tree to the net whose arrival, with that
# insertion, brings its registers nearest their aim: the partitions' for
# the core clock, and for the APB clock the mean of its registers behind no
# gate.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set aims [dict create core_clk $target apb_clk [mean_of [clock_sinks [[$block findBTerm apb_clk] getNet] 0]]]
set hoisted 0
foreach gate $gates {
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set clock_pin [$gate findITerm CLK]
  if {![llength $sinks] || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set domain [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
  set branch [expr {[mean_of $sinks] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  set wanted [expr {[dict get $aims $domain] - $branch}]
  set best [$clock_pin getNet]
  set best_error [expr {abs([net_arrival $best] - $wanted)}]
  set net $best
  set inverted 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set inverted [expr {$inverted ^ [string match *_inv_* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
    if {!$inverted && abs([net_arrival $net] - $wanted) < $best_error} {
      set best $net
      set best_error [expr {abs([net_arrival $net] - $wanted)}]
    }
  }
  if {$best ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr hoisted
  }
}
estimate_parasitics -placement
puts "Clock tree: $hoisted of [llength $gates] clock gates moved up the tree"
legalize
estimate_parasitics -placement

# TREE NETS
# The nets of true polarity below the core clock pin, with their depth and
# their driver's place.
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

# LANE INPUT REGISTERS
# The lane inputs are timed against the clock pin with no least delay, so the
# registers that sample them (u_adc_input.sampled) hang eight to a leaf on
# the earliest tree net within 1100 um, which reaches the trunk's halfway
# repeaters from the lanes of partitions 0 and 3 too; their drops, nearer,
# come 0.4 ns later. The leaves are of the strongest buffer (a drive-8 leaf
# reached 150.6 ps of slew at the typical corner). The
# falling-edge stage behind them (u_adc_input.raw_lanes) is clocked midway
# between them and the other registers.
set inputs {}
foreach inst [$block getInsts] {
  if {[string match {u_adc_input.sampled*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend inputs [list $x $y $inst]
  }
}
set inputs [lsort -integer -index 0 $inputs]
set reach [expr {round(1100 * $dbu)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
for {set first 0} {$first < [llength $inputs]} {incr first 8} {
  set cluster [lrange $inputs $first [expr {$first + 7}]]
  set x [expr {round([tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / double([llength $cluster]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / double([llength $cluster]))}]
  set best {}
  set best_arrival inf
  foreach entry $trunk {
    lassign $entry net depth driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} {
      continue
    }
    set arrival [net_arrival $net]
    if {$arrival < $best_arrival} {
      set best $entry
      set best_arrival $arrival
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

# Clusters of up to eight flops in x order, cut where the next flop stands
# more than 100 um east of the cluster's first one, so that no leaf reaches
# a stray flop of another partition's stage.
set clusters {}
set cluster {}
foreach entry $falling {
  if {[llength $cluster] == 8 || ([llength $cluster] && [lindex $entry 0] - [lindex $cluster 0 0] > 100 * $dbu)} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $entry
}
lappend clusters $cluster
set first 0
foreach cluster $clusters {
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
  set index [lsearch -exact $clusters $cluster]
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
  incr first [llength $cluster]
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

legalize

# PORT BUDGETS AND REPAIR
# The port budgets count from the mean clock arrival, which the constraints
# state only once the tree stands, so they are read again here before setup
# and hold are repaired at both corners.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join $::env(FLOW_SCRIPTS) top_b_lane_hold.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
legalize
estimate_parasitics -placement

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
legalize
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
