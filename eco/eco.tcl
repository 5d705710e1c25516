source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
file mkdir $out
set figures [open $out/eco.figures w]

proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
  puts "ECO figure: $name $value"
}

# UPDATED KIT
set file [open $kit/banned.txt]
set banned [split [string trim [read $file]] "\n"]
close $file
set_dont_use [concat $banned $::env(DONT_USE_CELLS)]

# ROUTING SETTINGS
# The frozen flow's layers and their global routing room, and the level's
# own options of the router. The flow's hook before global routing is not
# sourced whole, since at the top it also adds cells.
source $::env(FASTROUTE_TCL)
source [file join $::env(FLOW_SCRIPTS) route_layers.tcl]
if {[info exists ::env(PNR_LEVEL_TCL)] && $::env(PNR_LEVEL_TCL) ne ""} {
  source $::env(PNR_LEVEL_TCL)
}

# WIRE VALUES
# The updated kit's values, read as sign-off reads the kit's own rules: 12%
# more capacitance at the slow corner and 12% less at the fast one. The
# typical corner is loaded too, for the clock edges that sign-off judges
# there.
set spread {slow 1.12 typ 1.0 fast 0.88}
set file [open $kit/setRC.tcl]
set wire_values [split [read $file] "\n"]
close $file
foreach corner $::env(CORNERS) {
  set factor [dict get $spread $corner]
  foreach line $wire_values {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      lset words $index+1 [expr {$factor * [lindex $words $index+1]}]
    }
    {*}$words -corner $corner
  }
}

# EXTRACTED TIMING
# One extraction with the given rules, read at each corner with its spread,
# as sign-off does. The constraints are read once the wires are, since the
# port budgets count from the mean clock arrival that they find.
proc extract {rules name} {
  extract_parasitics -ext_model_file $rules
  set spef $::out/$name.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $::env(CORNERS) {
    set factor [dict get $::spread $corner]
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF"]
    set file [open $::out/$name.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $::out/$name.$corner.spef
  }
  file delete $spef
}

# Figures in two views of the flow's constraints: func, with scan_en held
# low as sign-off's functional mode holds it, and shift_free, with scan_en
# free as the flow leaves it, for hold on the scan paths. Setup with scan_en
# free counts shift paths at the functional period and is not judged.
proc report_timing_figures {stage} {
  set worst inf
  foreach view {func shift_free} {
    if {$view eq "func"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    foreach corner $::env(CORNERS) {
      foreach {kind delay} {setup max hold min} {
        with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format end -digits 3 }
        set slacks [lmap {match value state} [regexp -all -inline {([-0-9.]+)\s+\((VIOLATED|MET)\)} $text] {set value}]
        set slack [tcl::mathfunc::min {*}$slacks]
        figure ${stage}_${view}_${corner}_${kind}_ns [format %.3f $slack]
        if {$view eq "func" || $kind eq "hold"} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    if {$view eq "func"} {
      figure ${stage}_slew_violations [sta::max_slew_violation_count]
      figure ${stage}_capacitance_violations [sta::max_capacitance_violation_count]
      figure ${stage}_fanout_violations [sta::max_fanout_violation_count]
      unset_case_analysis [get_ports scan_en]
    }
  }
  return $worst
}

set frozen_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set rules $kit/rcx_patterns.rules
extract $frozen_rules frozen_kit
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_timing_figures frozen_kit
extract $rules frozen
report_timing_figures frozen

# SNAPSHOT
# Masters, places and pins of the start without its fillers, against which
# the edits are counted and the nets to route again are found.
remove_fillers
proc snapshot {} {
  set cells {}
  set nets {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  list $cells $nets
}
lassign [snapshot] start_cells start_nets
set banned_start 0
dict for {name entry} $start_cells {
  if {[lindex $entry 0] in $banned} {
    incr banned_start
  }
}
figure banned_before $banned_start
global_route -start_incremental

# BANNED INSTANCES
# Each banned cell takes the allowed cell of the same function with the
# weakest drive. A banned cell whose delay that cell can't match (more than
# twice its intrinsic delay) is a delay gate: a chain of them becomes one
# such buffer in the first gate's place, and hold repair then adds back the
# delay that the paths need, from allowed cells.
proc liberty_output {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set replacement {}
set delay_gates {}
foreach master $banned {
  set pin [liberty_output $master]
  set inputs [llength [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0] -filter "direction == input"]]
  set best ""
  set best_resistance 0
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell dont_use]} {
      continue
    }
    set candidate [liberty_output [get_name $cell]]
    if {$candidate eq "" || [get_property $candidate function] ne [get_property $pin function]
        || [llength [get_lib_pins -of_objects $cell -filter "direction == input"]] != $inputs} {
      continue
    }
    set resistance [get_property $candidate drive_resistance]
    if {$resistance > $best_resistance} {
      set best [get_name $cell]
      set best_resistance $resistance
    }
  }
  if {$best eq ""} {
    error "no allowed cell has the function of $master"
  }
  dict set replacement $master $best
  if {[get_property $pin intrinsic_delay] > 2.0 * [get_property [liberty_output $best] intrinsic_delay]} {
    lappend delay_gates $master
  }
  puts "ECO: $master becomes $best[expr {$master in $delay_gates ? ", as a delay gate" : ""}]"
}

# The chains are all traced before the first edit.
set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $delay_gates} {
    continue
  }
  set head 1
  foreach iterm [[[input_iterm $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $delay_gates} {
      set head 0
    }
  }
  if {!$head} {
    continue
  }
  set chain [list $inst]
  while {1} {
    set net [output_net [lindex $chain end]]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set load [[lindex $loads 0] getInst]
    if {[[$load getMaster] getName] ni $delay_gates} {
      break
    }
    lappend chain $load
  }
  lappend chains $chain
}

set removed 0
foreach chain $chains {
  if {[llength $chain] == 1} {
    continue
  }
  set last_net [output_net [lindex $chain end]]
  set first_output [lindex [lmap iterm [[lindex $chain 0] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set dropped_nets [lmap gate [lrange $chain 0 end-1] {output_net $gate}]
  foreach gate [lrange $chain 1 end] {
    odb::dbInst_destroy $gate
    incr removed
  }
  $first_output disconnect
  $first_output connect $last_net
  foreach net $dropped_nets {
    odb::dbNet_destroy $net
  }
}
figure delay_gate_chains [llength $chains]
figure delay_gates_removed $removed

# A dont_touch instance, such as a clock leaf placed by the flow's own
# script, is freed for its replacement and held again after it.
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacement $master]} {
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] [dict get $replacement $master]
  $inst setDoNotTouch $held
  incr resized
}
figure banned_replaced $resized

# REPAIR
# Slew, capacitance and fanout first, then setup in the functional view and
# hold with scan_en free, at every corner, on the extracted wires and with
# the updated kit's values for the nets that the repair changes. No logic is
# rebuilt, so the netlist stays a sized and buffered copy of the frozen one.
# The margins cover the difference between this extraction and sign-off's,
# which read the same paths up to 0.1 ns apart in either direction.
set setup_margin 0.15
set hold_margin 0.05

# CLOCK EDGES
# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner, and the updated wires slow the last stages of the tree. The driver
# of each clock net that breaks 140 ps there takes the next stronger allowed
# cell of its function.
set clock_slew_limit 0.14
proc stronger_cell {master} {
  set pin [liberty_output $master]
  set own [get_property $pin drive_resistance]
  set best ""
  set best_resistance 0
  foreach cell [get_lib_cells */*] {
    set candidate [liberty_output [get_name $cell]]
    if {[get_property $cell dont_use] || $candidate eq ""
        || [get_property $candidate function] ne [get_property $pin function]} {
      continue
    }
    set resistance [get_property $candidate drive_resistance]
    if {$resistance < 0.9 * $own && $resistance > $best_resistance} {
      set best [get_name $cell]
      set best_resistance $resistance
    }
  }
  return $best
}

proc slow_clock_drivers {} {
  set over 0
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_slews -scenes typ -digits 3 $pin }
    set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $slews] || [tcl::mathfunc::max {*}$slews] <= $::clock_slew_limit} {
      continue
    }
    incr over
    set net [[[$::block findITerm [get_full_name $pin]] getNet] getName]
    foreach driver [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  list $over [dict keys $drivers]
}

proc strengthen {drivers} {
  foreach name $drivers {
    set master [[[$::block findInst $name] getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
      puts "ECO: no stronger cell than $master for clock driver $name"
      continue
    }
    replace_cell $name $stronger
    puts "ECO: clock driver $name from $master to $stronger"
  }
}

# LEGALIZE AND ROUTE
# Cells that the round left as they were are locked, so only new and
# resized cells move. The nets whose pins changed or moved lose their wires
# and are routed again from the incremental global route.
proc changed_since {cells} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      dict set changed $name 1
    }
  }
  return $changed
}

# ROUNDS
# The first round follows the replacement of the banned cells. Each round
# repairs, legalizes, routes and extracts again, and another follows while
# setup or hold misses at either corner.
set round_cells $start_cells
set round_nets $start_nets
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    lassign [snapshot] round_cells round_nets
    global_route -start_incremental
  }
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_cell_moves
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  lassign [slow_clock_drivers] over drivers
  figure round${round}_clock_pins_over $over
  strengthen $drivers

  set changed [changed_since $round_cells]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed [changed_since $round_cells]
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set moved 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
    if {$moved || ![dict exists $round_nets $name] || [dict get $round_nets $name] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  figure round${round}_nets_routed $touched
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  for {set pass 1} {$pass <= 5 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
  }

  set file [open $out/route_drc.rpt]
  figure round${round}_route_violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file

  extract $rules eco
  set worst [report_timing_figures round$round]
  lassign [slow_clock_drivers] clock_pins_over drivers
  if {$worst >= 0.0 && $clock_pins_over == 0} {
    break
  }
}
figure timing [expr {$worst >= 0.0 ? "met" : "missed"}]
figure clock_pins_over $clock_pins_over
figure antenna_violations [check_antennas]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FIGURES
# Edits against the frozen database, counted by instance name.
lassign [snapshot] final_cells final_nets
set counts {added 0 removed 0 resized 0 moved 0 banned_after 0}
dict for {name entry} $final_cells {
  if {[lindex $entry 0] in $banned} {
    dict incr counts banned_after
  }
  if {[string match sg13g2_fill_* [lindex $entry 0]]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $before 0] ne [lindex $entry 0]} {
    dict incr counts resized
  }
  if {[lrange $before 1 end] ne [lrange $entry 1 end]} {
    dict incr counts moved
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $final_cells $name]} {
    dict incr counts removed
  }
}
dict for {name value} $counts {
  figure cells_$name $value
}
report_timing_figures eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_limits.rpt
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $out/eco_shift_free_${corner}_hold.rpt
}
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded > $out/eco_func_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $out/eco_func_${corner}_hold.rpt
}
unset_case_analysis [get_ports scan_en]
close $figures

# OUTPUTS
# As the frozen flow's finish writes them: the database, then the DEF
# without routing obstructions, and the netlist without physical cells.
write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
