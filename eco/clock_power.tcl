# CLOCK TREE DRIVE
# The frozen tree builder sized the clock cells for the frozen wires with
# room to spare: the partition's worst register clock pin reads 65.6 ps at
# the typical corner against sign-off's 150 ps, and its leaves, mostly
# sg13g2_buf_4 on eight registers, take a quarter of the partition's clock
# power as internal power alone. Each buffer and inverter of the tree takes
# the next weaker allowed cell of its function, from the leaves up, where
# every pin that it drives then keeps a slew of ECO_CLOCK_POWER_SLEW at the
# typical corner. A cell takes ECO_CLOCK_POWER_STEPS such steps at most.
# Cells less than ECO_CLOCK_POWER_DEPTH below the source and clock gates
# are left as they are.
set clock_power_slew $::env(ECO_CLOCK_POWER_SLEW)
set clock_power_steps [expr {[info exists ::env(ECO_CLOCK_POWER_STEPS)] ? $::env(ECO_CLOCK_POWER_STEPS) : 1}]
set clock_power_keep [expr {[info exists ::env(ECO_CLOCK_POWER_KEEP)] ? $::env(ECO_CLOCK_POWER_KEEP) : 1000}]
set clock_power_depth [expr {[info exists ::env(ECO_CLOCK_POWER_DEPTH)] ? $::env(ECO_CLOCK_POWER_DEPTH) : 1}]

proc weaker_cell {master} {
  set pin [liberty_output $master]
  set own [get_property $pin drive_resistance]
  set best ""
  set best_resistance inf
  foreach cell [get_lib_cells */*] {
    set candidate [liberty_output [get_name $cell]]
    if {[get_property $cell dont_use] || $candidate eq ""
        || [get_property $candidate function] ne [get_property $pin function]} {
      continue
    }
    set resistance [get_property $candidate drive_resistance]
    if {$resistance > 1.1 * $own && $resistance < $best_resistance} {
      set best [get_name $cell]
      set best_resistance $resistance
    }
  }
  return $best
}

proc is_clock_gate {master} {
  string match *lgcp* $master
}

# Buffers and inverters of every clock's tree, with their depth below the
# source; a clock gate is passed through but not listed.
proc clock_tree_cells {} {
  set cells {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [$::block findNet [get_full_name $source]]
      if {$net eq "NULL"} {
        set net [[$::block findITerm [get_full_name $source]] getNet]
      }
      lappend queue [list $net 0]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$cell eq ""} {
        continue
      }
      set gate [expr {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!($gate || [get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      if {!$gate} {
        dict set cells [$inst getName] [expr {$depth + 1}]
      }
      lappend queue [list [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $cells
}

# Worst slew at the typical corner on the pins that a cell drives.
proc driven_slew {name} {
  set worst 0
  set net [output_net [$::block findInst $name]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    with_output_to_variable text { report_slews -scenes func_typ -digits 4 [get_pins [$iterm getName /]] }
    foreach slew [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# The clock pin of a path's register, SRAM or clock gate, and the buffers
# and inverters above it up to the source, through clock gates.
proc clock_pin_of {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
    return ""
  }
  set master [get_property $cell ref_name]
  if {[string match RM_* $master]} {
    return "[get_full_name $cell]/A_CLK"
  }
  if {[is_clock_gate $master]} {
    return "[get_full_name $cell]/CLK"
  }
  register_clock_pin $cell
}

proc clock_path {pin} {
  set cells {}
  if {$pin eq ""} {
    return $cells
  }
  set iterm [$::block findITerm $pin]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $master]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      break
    }
    lappend cells [$inst getName]
    set iterm [input_iterm $inst]
  }
  return $cells
}

# PORT REGISTERS
# Registers on the partition's port paths keep their clock: a later launch
# on a path from a register straight to an output buffer leaves repair
# nothing to size, and their arrivals are what the timing views give the
# top. The ECO_CLOCK_POWER_KEEP cells nearest each such register are kept,
# all of them up to the source unless set; cells shared with the rest of
# the tree move every register alike, the mean arrival that the port
# budgets count from included.
set clock_power_kept {}
set clock_power_ports [port_registers]
foreach cell $clock_power_ports {
  foreach name [lrange [clock_path [register_clock_pin [get_cells $cell]]] 0 [expr {$clock_power_keep - 1}]] {
    dict set clock_power_kept $name 1
  }
}
figure clock_power_port_registers [llength $clock_power_ports]
figure clock_power_kept [dict size $clock_power_kept]

# Each endpoint's worst slack before the change, in every scene, where it
# lies within 0.5 ns of the margin.
proc endpoint_slacks {delay limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $::scenes -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
set clock_power_before [dict create max [endpoint_slacks max [expr {$setup_margin + 0.5}]] \
                          min [endpoint_slacks min [expr {$hold_margin + 0.5}]]]

# WEAKER CELLS
set clock_cells_by_depth [clock_tree_cells]
set order [lsort -stride 2 -index 1 -integer -decreasing $clock_cells_by_depth]
set clock_power_resized {}
for {set step 1} {$step <= $clock_power_steps} {incr step} {
  set count 0
  foreach {name depth} $order {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || [dict exists $clock_power_kept $name] || $depth < $clock_power_depth} {
      continue
    }
    set master [[$inst getMaster] getName]
    set weaker [weaker_cell $master]
    if {$weaker eq ""} {
      continue
    }
    replace_cell $name $weaker
    if {[driven_slew $name] > $clock_power_slew} {
      replace_cell $name $master
      continue
    }
    if {![dict exists $clock_power_resized $name]} {
      dict set clock_power_resized $name $master
    }
    incr count
  }
  figure clock_power_step${step}_resized $count
}

proc revert_clock_cell {name} {
  replace_cell $name [dict get $::clock_power_resized $name]
  dict unset ::clock_power_resized $name
}

# A parent made weaker after its leaves slows their input edge. Every cell
# of the tree is checked again, and where its pins break the bound the cell
# itself, or else the resized cell that drives it, goes back.
set clock_power_slew_back 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set back 0
  foreach {name depth} $order {
    if {[driven_slew $name] <= $clock_power_slew} {
      continue
    }
    set parent [lindex [clock_path [[input_iterm [$block findInst $name]] getName /]] 0]
    foreach candidate [list $name $parent] {
      if {$candidate ne "" && [dict exists $clock_power_resized $candidate]} {
        revert_clock_cell $candidate
        incr back
        break
      }
    }
  }
  incr clock_power_slew_back $back
  if {!$back} {
    break
  }
}
figure clock_power_slew_back $clock_power_slew_back

# SKEW FROM THE PATHS
# A weaker clock cell delays every register below it. A path whose launch
# clock moved later than its capture clock loses setup, and one whose
# capture clock moved later loses hold. Where such a path falls below the
# slack that the ECO must keep, and below what it had before, the resized
# cells of the side that moved it (launch for setup, capture for hold,
# below the point where the two clock paths part) go back to their frozen
# size, one in a pass, the one nearest the register first. Registers, SRAMs
# and clock gates' enables are judged alike. Repair mends what stays.
set clock_power_reverted 0
foreach {delay margin} [list max $setup_margin min $hold_margin] {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set revert {}
    set worse 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set before [expr {[dict exists $clock_power_before $delay $end] ? [dict get $clock_power_before $delay $end] : inf}]
      if {$slack >= $before - 0.002} {
        continue
      }
      incr worse
      set launch [clock_path [clock_pin_of [get_property $path startpoint]]]
      set capture [clock_path [clock_pin_of [get_property $path endpoint]]]
      if {$delay eq "max"} {
        set moved [lmap name $launch {expr {$name in $capture ? [continue] : $name}}]
      } else {
        set moved [lmap name $capture {expr {$name in $launch ? [continue] : $name}}]
      }
      foreach name $moved {
        if {[dict exists $clock_power_resized $name]} {
          dict set revert $name 1
          break
        }
      }
    }
    figure clock_power_${delay}_pass${pass}_paths_worse $worse
    figure clock_power_${delay}_pass${pass}_cells_back [dict size $revert]
    if {![dict size $revert]} {
      break
    }
    foreach name [dict keys $revert] {
      revert_clock_cell $name
      incr clock_power_reverted
    }
  }
}
figure clock_power_reverted $clock_power_reverted
figure clock_power_resized [dict size $clock_power_resized]

set worst 0
foreach {name depth} $order {
  set worst [expr {max($worst, [driven_slew $name])}]
}
figure clock_power_slew_worst_ns [format %.4f $worst]
