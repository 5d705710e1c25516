source $::env(SCRIPTS_DIR)/load.tcl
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

# ROUTING SETTINGS
# The frozen flow's layers and their global routing room, and the level's
# own options of the router. The flow's hook before global routing is not
# sourced whole, since at the top it also adds cells.
source $::env(FASTROUTE_TCL)
source [file join $::env(FLOW_SCRIPTS) route_layers.tcl]
if {[info exists ::env(PNR_LEVEL_TCL)] && $::env(PNR_LEVEL_TCL) ne ""} {
  source $::env(PNR_LEVEL_TCL)
}

# SCENES
# Sign-off times each mode at each corner in a session of its own, and
# counts the port budgets of each from the register nearest that corner's
# mean clock arrival. Here each mode and corner is a scene of its own, with
# its own copy of the constraints in which the budgets name that register.
# Functional mode holds scan_en low as sign-off does, and shift mode gives
# the scan paths their hold repair.
set corners {slow typ fast}
set modes [list func $::env(ECO_SDC) shift $::env(ECO_SHIFT_SDC)]
unset -nocomplain ::env(TEST_PINS_FREE)
set libraries {}
foreach corner $corners {
  set files $::env([string toupper $corner]_LIB_FILES)
  foreach lib $files {
    read_liberty $lib
  }
  dict set libraries $corner $files
}
set_dont_use [concat $banned $::env(DONT_USE_CELLS)]
set scenes {}
foreach {mode sdc} $modes {
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}

# WIRE VALUES
# The updated kit's values, for the nets that repair changes until they are
# extracted: 12% more capacitance at the slow corner and 12% less at the
# fast one, as sign-off spreads the kit's own rules.
set spread {slow 1.12 typ 1.0 fast 0.88}
set file [open $kit/setRC.tcl]
set wire_values [split [read $file] "\n"]
close $file
proc set_wire_values {} {
  foreach scene $::scenes {
    set factor [dict get $::spread [lindex [split $scene _] end]]
    foreach line $::wire_values {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
        continue
      }
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        lset words $index+1 [expr {$factor * [lindex $words $index+1]}]
      }
      {*}$words -corner $scene
    }
  }
}

# EXTRACTED TIMING
# OpenROAD's extraction, which sign-off runs, with the rules of each corner.
# The router's own extraction read the partition's setup paths up to 0.15 ns
# slower than sign-off, and this one within a few picoseconds (run record of
# the late-kit recovery). Each corner is extracted from the DEF of the moment
# in a process of its own, the three side by side.
set eco_scripts [file dirname [info script]]
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
proc extract {rules name {references 0}} {
  set def $::out/$name.def
  write_def $def
  set jobs {}
  foreach corner $::corners {
    set spef $::out/$name.$corner.spef
    set log $::out/extract_$name.$corner.log
    set settings [list EXTRACT_LEFS=$::lefs EXTRACT_DEF=$def EXTRACT_RULES=[dict get $rules $corner] \
      EXTRACT_SPEF=$spef]
    if {$references} {
      lappend settings REFERENCE_LIBS=[dict get $::libraries $corner] REFERENCE_SDC=[dict get $::modes func] \
        REFERENCE_OUT=$::out/references.$corner
    }
    lappend jobs [open |[list env {*}$settings openroad -no_init -no_splash -threads 2 -exit \
      $::eco_scripts/extract.tcl >& $log] w]
  }
  foreach job $jobs corner $::corners {
    if {[catch {close $job}] || [string trim [exec tail -n 1 $::out/$name.$corner.spef]] ne "*END"} {
      error "extraction of $name at $corner failed, see $::out/extract_$name.$corner.log"
    }
  }
  file delete $def
}

proc read_extraction {name} {
  foreach scene $::scenes {
    read_spef -corner $scene $::out/$name.[lindex [split $scene _] end].spef
  }
}

# Figures for every scene, and the worst setup and hold slack of them all.
proc report_timing_figures {stage} {
  set worst {setup inf hold inf}
  foreach scene $::scenes {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format end -digits 3 }
      set slacks [lmap {match value state} [regexp -all -inline {([-0-9.]+)\s+\((VIOLATED|MET)\)} $text] {set value}]
      if {![llength $slacks]} {
        error "no $kind path reported in $scene"
      }
      set slack [tcl::mathfunc::min {*}$slacks]
      figure ${stage}_${scene}_${kind}_ns [format %.3f $slack]
      dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
    }
  }
  figure ${stage}_slew_violations [sta::max_slew_violation_count]
  figure ${stage}_capacitance_violations [sta::max_capacitance_violation_count]
  figure ${stage}_fanout_violations [sta::max_fanout_violation_count]
  return $worst
}

set updated_rules [dict create slow $kit/rcx_patterns_max.rules typ $kit/rcx_patterns.rules fast $kit/rcx_patterns_min.rules]
extract $updated_rules frozen 1

# CONSTRAINTS
# Each mode's constraints at each corner, with the budgets counted from the
# register that the corner's own session chose, and the sign-off helper
# left out.
# The registers are found again after each routing round, since the ECO
# resizes clock cells and so moves the clock arrivals: with the frozen
# layout's choice kept, the top's frame bus outputs read up to 0.44 ns less
# hold at the slow corner than sign-off gives them. When a choice changes,
# every port delay of the mode is taken off and its constraints are read
# again.
proc read_references {} {
  set references {}
  foreach corner $::corners {
    set file [open $::out/references.$corner]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line clock pin
      dict set references $corner $clock $pin
    }
    close $file
  }
  return $references
}
proc load_constraints {references again} {
  foreach {mode sdc} $::modes {
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach corner $::corners {
      set plain [regsub -line {^source \S*sdc\.tcl$} $text ""]
      dict for {clock pin} [dict get $references $corner] {
        set plain [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $plain]
      }
      if {[string match *at_mean_arrival* $plain]} {
        error "a budget in $sdc has no reference at $corner"
      }
      set file [open $::out/${mode}_$corner.sdc w]
      puts $file $plain
      puts $file {set_propagated_clock [all_clocks]}
      close $file
      if {$again} {
        set_mode ${mode}_$corner
        foreach clock [all_clocks] {
          unset_input_delay -clock $clock [all_inputs]
          unset_output_delay -clock $clock [all_outputs]
        }
      }
      read_sdc -mode ${mode}_$corner $::out/${mode}_$corner.sdc
    }
  }
}
set references [read_references]
dict for {corner clocks} $references {
  dict for {clock pin} $clocks {
    figure reference_${corner}_$clock $pin
  }
}
set ::clock_tree_built 1
load_constraints $references 0
foreach scene $scenes {
  define_scene $scene -mode $scene -liberty [dict get $libraries [lindex [split $scene _] end]]
}
set_wire_values
read_extraction frozen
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

# SRAM RESET
# With ECO_SRAM_RESET=1 (the top), the logic change of the ECO's RTL patch
# eco/rtl/sram_reset.patch (eco/sram_reset.tcl), before any repair.
if {[info exists ::env(ECO_SRAM_RESET)] && $::env(ECO_SRAM_RESET)} {
  source [file join $eco_scripts sram_reset.tcl]
}

# REPAIR
# Slew, capacitance and fanout first, then setup and hold in every scene, on
# the extracted wires and with the updated kit's values for the nets that
# the repair changes. No logic is rebuilt, so the netlist stays a sized and
# buffered copy of the frozen one. Each level must end with the slack of
# ECO_SETUP_TARGET and ECO_HOLD_TARGET in every scene. The margins add the
# most that this timing was seen to read better than sign-off's on the same
# layout, 5 ps, rounded up to 10 ps.
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set setup_margin [expr {$setup_target + 0.01}]
set recover [expr {[info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER)}]
set hold_margin [expr {$hold_target + 0.01}]

# REPAIR CALLS
# The repair moves no placed cell and rebuilds no logic. These are the plain
# calls; the file that ECO_REPAIR_TCL names may define them again with the
# router's own options for that (tools/). A later round (later 1) mends the
# few ends that the new wires moved, and aims to change few cells there.
proc eco_repair_setup {margin later} {
  repair_timing -setup -setup_margin $margin -skip_last_gasp
}
proc eco_recover_power {margin} {
  repair_timing -recover_power 100 -setup_margin $margin
}
proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(ECO_REPAIR_TCL)]} {
  source $::env(ECO_REPAIR_TCL)
}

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

# BUFFERS THAT NO PATH NEEDS
# Most banned buffers were put in by the frozen flow's repairs, which kept
# 0.3 ns of setup in hand against a lighter extraction. A banned buffer is
# removed rather than replaced by a larger one where its paths keep, beyond
# the margins, what its removal can cost them: for setup the slower edge of
# its driver under the joined load, on every branch of that driver
# (ECO_REMOVAL_SETUP), and for hold its own delay at the fast corner
# (ECO_REMOVAL_HOLD). The repairs below put a buffer back wherever a limit
# or a path then needs one.
set removal_setup [expr {$setup_margin + $::env(ECO_REMOVAL_SETUP)}]
set removal_hold [expr {$hold_margin + $::env(ECO_REMOVAL_HOLD)}]
set fanout_limit 8
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# INVERTERS
# ECO_ABSORB lists the patterns of eco/inverters.tcl that are applied, in
# order. Patterns are counted before and after.
if {[info exists ::env(ECO_ABSORB)] && [llength $::env(ECO_ABSORB)]} {
  source [file join $eco_scripts inverters.tcl]
  dict for {pattern count} [inverter_patterns] {
    figure inverters_before_$pattern $count
  }
  dict for {pattern count} [absorb_inverters $::env(ECO_ABSORB)] {
    figure inverters_absorbed_$pattern $count
  }
  dict for {pattern count} [inverter_patterns] {
    figure inverters_after_$pattern $count
  }
}

# A buffer goes only where the net that drives it then keeps to the fanout
# limit, and never at a port, where sign-off asks for a buffer. Of two
# buffers that share a net, only the first is taken.
set removable {}
set fanout {}
set joined {}
set kept {port 0 clock 0 setup 0 hold 0 fanout 0 shared 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned || [$inst isDoNotTouch] || $master in $delay_gates} {
    continue
  }
  set cell [lindex [get_lib_cells */$master] 0]
  if {![get_property $cell is_buffer]} {
    continue
  }
  set input_net [[input_iterm $inst] getNet]
  set output_net [output_net $inst]
  if {[llength [$input_net getBTerms]] || [llength [$output_net getBTerms]]} {
    dict incr kept port
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[sta::is_clock $output]} {
    dict incr kept clock
    continue
  }
  set driver [get_pins -of_objects [get_nets [$input_net getName]] -filter "direction == output"]
  set setup_slack [get_property $output slack_max]
  set driver_slack [get_property $driver slack_max]
  set hold_slack [get_property $output slack_min]
  if {![string is double -strict $setup_slack] || $setup_slack < $removal_setup
      || ![string is double -strict $driver_slack] || $driver_slack < $removal_setup} {
    dict incr kept setup
    continue
  }
  if {![string is double -strict $hold_slack] || $hold_slack < $removal_hold} {
    dict incr kept hold
    continue
  }
  set key [$input_net getName]
  if {[dict exists $joined [$output_net getName]] || ([dict exists $joined $key] && ![dict exists $fanout $key])} {
    dict incr kept shared
    continue
  }
  if {![dict exists $fanout $key]} {
    dict set fanout $key [loads $input_net]
  }
  set after [expr {[dict get $fanout $key] - 1 + [loads $output_net]}]
  if {$after > $fanout_limit} {
    dict incr kept fanout
    continue
  }
  dict set fanout $key $after
  dict set joined $key 1
  dict set joined [$output_net getName] 1
  lappend removable [$inst getName]
}
dict for {reason count} $kept {
  figure buffers_kept_$reason $count
}
figure buffers_removed [llength $removable]
if {[llength $removable]} {
  remove_buffers {*}$removable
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
set replaced_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacement $master]} {
    continue
  }
  if {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
    dict set replaced_buffers [$inst getName] 1
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] [dict get $replacement $master]
  $inst setDoNotTouch $held
  incr resized
}
figure banned_replaced $resized

# CLOCK EDGES
# Sign-off holds the slew at register clock pins to 150 ps at the typical
# corner, and the updated wires slow the last stages of the tree. The driver
# of each clock net whose slew at a standard-cell register's clock pin
# breaks the bound there (ECO_CLOCK_SLEW in ns, 140 ps unless set) takes the
# next stronger allowed cell of its function. Sign-off judges no SRAM clock
# pin, so neither does this.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.14}]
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
  set ::clock_slew_worst 0
  foreach pin [all_registers -clock_pins] {
    if {[[[[$::block findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text { report_slews -scenes func_typ -digits 4 $pin }
    set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $slews]} {
      continue
    }
    set slew [tcl::mathfunc::max {*}$slews]
    set ::clock_slew_worst [expr {max($::clock_slew_worst, $slew)}]
    if {$slew <= $::clock_slew_limit} {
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

# PORT SKEW
# Sign-off holds the registers on port paths within a bound of the mean
# clock arrival (ECO_PORT_SKEW, below that bound). The reference
# register of each clock lies at that mean, so a register on a port path
# that arrives later than the reference by more than the bound, in the slow
# functional scene (rising edge), has the driver of its clock net made
# stronger by one step, once. The lane
# input registers, which sign-off lists as clocked apart, are left out.
proc port_registers {} {
  set cells {}
  set names [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set inputs [lsearch -all -inline -not -regexp $names {^(scan_en|test_mode|.*rst_n)$}]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -path_delay max -from [get_ports $inputs] -scenes func_slow \
                    -group_path_count 100000 -endpoint_path_count 1] {
      port_register cells [get_property $path endpoint]
    }
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -scenes func_slow \
                  -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    port_register cells [get_property $path startpoint]
  }
  return [dict keys $cells]
}
# A standard-cell register behind a pin; ports, SRAMs and partitions are
# passed over.
proc port_register {var pin} {
  upvar $var cells
  if {[catch {get_cells -quiet -of_objects $pin} cell] || [llength $cell] != 1
      || [string match {RM_*} [get_property $cell ref_name]] || [get_property $cell ref_name] eq "lane_pair"} {
    return
  }
  dict set cells [get_full_name $cell] 1
}
proc late_port_registers {bound} {
  set over 0
  set worst -inf
  set drivers {}
  set clock_of {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $::references slow $name]} {
      continue
    }
    set mean [get_property [get_pins [dict get $::references slow $name]] arrival_max_rise]
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set clock_of [get_full_name $pin] $mean
    }
  }
  foreach cell $::port_cells {
    if {[string match u_adc_input.sampled* $cell]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_register_clock == 1"] {
      set name [get_full_name $pin]
      if {![dict exists $clock_of $name]} {
        continue
      }
      set late [expr {[get_property $pin arrival_max_rise] - [dict get $clock_of $name]}]
      set worst [expr {max($worst, $late)}]
      if {$late <= $bound} {
        continue
      }
      incr over
      set net [[[$::block findITerm $name] getNet] getName]
      foreach driver [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $::port_skew_strengthened $cell]} {
          dict set drivers $cell 1
        }
      }
    }
  }
  list $over [dict keys $drivers] $worst
}
# A larger driver loads the branch above it, and a second step made the
# latest register later, not earlier: each driver takes one step only.
set port_skew_strengthened {}
set port_skew_bound [expr {[info exists ::env(ECO_PORT_SKEW)] ? $::env(ECO_PORT_SKEW) : 0}]
set port_cells [expr {$port_skew_bound > 0 ? [port_registers] : {}}]

# DIRECT PATHS
# Where a register drives the pin of a register that misses setup with no
# cell between them, as on the scan path from a falling-edge lane flop to
# the early input register after it, repair has nothing to size. The
# drive-2 buffers and inverters of the launch clock's own branch, below the
# point where it leaves the capture clock's path, take the next stronger
# cell, once. The kit's Liberty gives each input pin a range of capacitance
# from revision 0.1.4 on, and a late path sees its upper end, which slows a
# branch of weak stages most.
proc clock_cells {pin} {
  set cells {}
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
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      break
    }
    lappend cells [$inst getName]
    set iterm [input_iterm $inst]
  }
  return $cells
}
proc register_clock_pin {cell} {
  if {[string match {RM_*} [get_property $cell ref_name]] || [get_property $cell ref_name] eq "lane_pair"} {
    return ""
  }
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  expr {[llength $pins] == 1 ? [get_full_name $pins] : ""}
}
proc direct_path_drivers {target} {
  set missed 0
  set drivers {}
  foreach path [find_timing_paths -path_delay max -scenes $::scenes -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max $target] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end direction] ne "input" || [catch {get_cells -of_objects $start} start_cell]
        || [llength $start_cell] != 1} {
      continue
    }
    set end_cell [get_cells -of_objects $end]
    set launch [register_clock_pin $start_cell]
    set capture [register_clock_pin $end_cell]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set sources [get_pins -quiet -of_objects [get_nets -of_objects $end] -filter "direction == output"]
    if {[llength $sources] != 1 || [get_full_name [get_cells -of_objects $sources]] ne [get_full_name $start_cell]} {
      continue
    }
    incr missed
    set common [clock_cells $capture]
    foreach name [clock_cells $launch] {
      if {$name in $common} {
        break
      }
      set master [[[$::block findInst $name] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_2$} $master] && ![dict exists $::port_skew_strengthened $name]} {
        dict set drivers $name 1
        dict set ::port_skew_strengthened $name 1
      }
    }
  }
  list $missed [dict keys $drivers]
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

# HOLD BETWEEN REGISTERS
# Flat timing across the hierarchy times only the paths between registers
# (SRAMs included), and they keep ECO_FLAT_HOLD_TARGET of hold slack, which
# lies above the level's own hold target, since hold inside a partition reads
# a few picoseconds worse in flat timing than alone. Each endpoint between
# registers that misses it, with the same 10 ps margin, gets one
# sg13g2_buf_2 in front of its pin in a pass, while its setup slack keeps
# what the buffer can cost it.
set flat_hold_target [expr {[info exists ::env(ECO_FLAT_HOLD_TARGET)] ? $::env(ECO_FLAT_HOLD_TARGET) : 0}]
set flat_hold_margin [expr {$flat_hold_target + 0.01}]
proc register_hold_misses {margin} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -from [all_registers] -to [all_registers] \
                  -scenes $::scenes -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  return $worst
}
proc worst_register_hold {} {
  set worst inf
  foreach path [find_timing_paths -path_delay min -from [all_registers] -to [all_registers] \
                  -scenes $::scenes -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc repair_register_hold {margin setup_need} {
  set inserted 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set misses [register_hold_misses $margin]
    set done 0
    dict for {name slack} $misses {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_need} {
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name flathold -net_name flathold_net
      incr done
    }
    incr inserted $done
    if {!$done} {
      break
    }
  }
  return $inserted
}

# HOLD BUFFERS THAT NO PATH NEEDS
# Hold repair in a round times the wires that it changes by estimate, and
# after routing and extraction some of its buffers leave a path far more
# hold than the margin. From the second round on, on the extracted wires, a
# hold buffer that the repair added (hold*) is removed where the path
# through it keeps ECO_REMOVAL_HOLD beyond the margin in every scene, under
# the same rules as the banned buffers above: no port or clock net, no two
# on one net, the fanout limit kept. Hold repair then puts one back wherever
# the extracted estimate falls short.
#
# With ECO_TRIM_PORT_PATHS=0 a hold buffer that reaches a port through
# buffers and inverters alone stays. Such a buffer's hold is judged against a
# port budget that counts from the mean clock arrival, which the clock power
# stage moves, and taking it off would hand the top a worse timing view.
set trim_port_paths [expr {![info exists ::env(ECO_TRIM_PORT_PATHS)] || $::env(ECO_TRIM_PORT_PATHS)}]
proc buffer_like {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}
proc on_port_path {inst} {
  set net [[input_iterm $inst] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![buffer_like $driver]} {
      break
    }
    set net [[input_iterm $driver] getNet]
  }
  set nets [list [output_net $inst]]
  for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [buffer_like [$iterm getInst]]} {
          lappend next [output_net [$iterm getInst]]
        }
      }
    }
    set nets $next
  }
  return 0
}
proc trim_hold_buffers {keep_hold keep_setup {others {}}} {
  set removable {}
  set joined {}
  set fanout {}
  foreach inst [$::block getInsts] {
    if {!([string match hold* [$inst getName]] || [dict exists $others [$inst getName]]) || [$inst isDoNotTouch]} {
      continue
    }
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} {
      continue
    }
    set input_net [[input_iterm $inst] getNet]
    set output_net [output_net $inst]
    if {[llength [$input_net getBTerms]] || [llength [$output_net getBTerms]]} {
      continue
    }
    if {!$::trim_port_paths && [on_port_path $inst]} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[sta::is_clock $output]} {
      continue
    }
    set hold_slack [get_property $output slack_min]
    set setup_slack [get_property $output slack_max]
    if {![string is double -strict $hold_slack] || $hold_slack < $keep_hold
        || ![string is double -strict $setup_slack] || $setup_slack < $keep_setup} {
      continue
    }
    set key [$input_net getName]
    if {[dict exists $joined [$output_net getName]] || [dict exists $joined $key]} {
      continue
    }
    set after [expr {[loads $input_net] - 1 + [loads $output_net]}]
    if {$after > $::fanout_limit} {
      continue
    }
    dict set joined $key 1
    dict set joined [$output_net getName] 1
    lappend removable [$inst getName]
  }
  if {[llength $removable]} {
    remove_buffers {*}$removable
  }
  return [llength $removable]
}
set trim [expr {[info exists ::env(ECO_TRIM_HOLD)] && $::env(ECO_TRIM_HOLD)}]

# SETUP RECOVERY
# With ECO_RETIME=1 the banned buffers that the first round kept as their
# allowed twins are judged again on the extracted wires of the second
# round, under the same rules as the hold buffers above, and the second
# round gives setup slack beyond the margin back for area and power too.
set retime [expr {[info exists ::env(ECO_RETIME)] && $::env(ECO_RETIME)}]
set retime_buffers [expr {$retime ? $replaced_buffers : {}}]

# CLOCK POWER
# With ECO_CLOCK_POWER_SLEW set, the clock tree's cells are made weaker
# (eco/clock_power.tcl) before the round that ECO_CLOCK_POWER_ROUND names.
set clock_power_round [expr {[info exists ::env(ECO_CLOCK_POWER_SLEW)] ? \
  ([info exists ::env(ECO_CLOCK_POWER_ROUND)] ? $::env(ECO_CLOCK_POWER_ROUND) : 1) : 0}]

# ROUNDS
# The first round follows the replacement of the banned cells. Each round
# repairs, legalizes, routes and extracts again, and another follows while
# setup or hold misses its target in any scene. The first round also gives
# the setup slack beyond the margin back for area and power. A later round
# mends the few ends that the new wires moved, so its setup repair changes a
# few cells at a time: a whole repair there once resized 460 cells and
# added 120 buffers for four ends up to 16 ps under the margin.
set round_cells $start_cells
set round_nets $start_nets
for {set round 1} {$round <= 4} {incr round} {
  if {$round > 1} {
    lassign [snapshot] round_cells round_nets
    global_route -start_incremental
  }
  if {$round == $clock_power_round} {
    source [file join $eco_scripts clock_power.tcl]
  }
  if {$round > 1 && $trim} {
    figure round${round}_hold_buffers_trimmed [trim_hold_buffers $removal_hold $removal_setup \
      [expr {$round == 2 ? $retime_buffers : {}}]]
  }
  repair_design
  eco_repair_setup $setup_margin [expr {$round > 1}]
  if {$recover && ($round == 1 || ($round == 2 && $retime))} {
    eco_recover_power $setup_margin
  }
  eco_repair_hold $hold_margin
  if {$flat_hold_target > $hold_target} {
    figure round${round}_register_hold_buffers [repair_register_hold $flat_hold_margin [expr {$setup_margin + 0.1}]]
  }
  lassign [slow_clock_drivers] over drivers
  figure round${round}_clock_pins_over $over
  figure round${round}_clock_pin_slew_worst_ns [format %.4f $clock_slew_worst]
  if {$port_skew_bound > 0} {
    lassign [late_port_registers $port_skew_bound] late late_drivers worst_late
    figure round${round}_port_registers_late $late
    figure round${round}_port_register_latest_ns [format %.4f $worst_late]
    set drivers [lsort -unique [concat $drivers $late_drivers]]
    foreach cell $late_drivers {
      dict set port_skew_strengthened $cell 1
    }
  }
  lassign [direct_path_drivers $setup_target] direct direct_drivers
  figure round${round}_direct_paths_missed $direct
  figure round${round}_direct_path_clock_cells [llength $direct_drivers]
  set drivers [lsort -unique [concat $drivers $direct_drivers]]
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

  extract $updated_rules eco 1
  read_extraction eco
  set now [read_references]
  if {$now ne $references} {
    set references $now
    dict for {corner clocks} $references {
      dict for {clock pin} $clocks {
        figure round${round}_reference_${corner}_$clock $pin
      }
    }
    load_constraints $references 1
  }
  set worst [report_timing_figures round$round]
  lassign [slow_clock_drivers] clock_pins_over drivers
  figure round${round}_clock_pin_slew_worst_after_ns [format %.4f $clock_slew_worst]
  set late_after 0
  if {$port_skew_bound > 0} {
    lassign [late_port_registers $port_skew_bound] late_after - worst_late
    figure round${round}_port_register_latest_after_ns [format %.4f $worst_late]
  }
  set register_hold [worst_register_hold]
  figure round${round}_register_hold_ns [format %.3f $register_hold]
  set met [expr {[dict get $worst setup] >= $setup_target && [dict get $worst hold] >= $hold_target
                 && $register_hold >= $flat_hold_target}]
  # With trimming, the first round is always followed by a second, which
  # trims on the extracted wires.
  if {$met && $clock_pins_over == 0 && !($trim && $round == 1)} {
    break
  }
}

figure timing [expr {$met ? "met" : "missed"}]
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
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded > $out/eco_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded > $out/eco_${scene}_hold.rpt
}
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
