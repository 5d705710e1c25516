foreach name {RUN DESIGN CORNER STDCELL_LIBERTY LEFS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock pricing: $name is not set"
    exit 1
  }
}
set run $::env(RUN)
set corner $::env(CORNER)
set out $::env(OUT)
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set sram_corner [string map {m40C m55C} $corner]

proc fail {reason} {
  puts "FAIL clock pricing: $reason"
  exit 1
}

# INPUTS
# The sign-off run's own layout, extraction and functional constraints. The
# run's database is read as DEF, since sign-off writes it in an older schema.
set libraries [list $::env(STDCELL_LIBERTY)/sg13g2_stdcell_$corner.lib \
                 $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib \
                 $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib]
if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
  lappend libraries $::env(VIEWS)/lane_pair_[lindex [split $corner _] 0].lib
}
set def $run/layout/final.def
set spef $run/parasitics/$corner.spef
set sdc $run/timing/func/$corner/effective.sdc
foreach file [concat $libraries $::env(LEFS) [list $def $spef $sdc]] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $def
read_spef $spef
source $sdc
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# TREE
# Every buffer, inverter and clock gate reached from a clock's source
# through clock pins, by depth from the source. A cell whose loads are all
# sinks is a leaf.
proc tree_cell {pin} {
  set cell [get_cells -of_objects $pin]
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell eq ""} {
    fail "no library cell for [get_full_name $cell]"
  }
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    return buffer
  }
  if {[string match *lgcp* [get_property $library_cell name]] && [get_property $pin lib_pin_name] eq "CLK"} {
    return gate
  }
  return ""
}

proc output_pin {cell} {
  lindex [get_pins -of_objects $cell -filter "direction == output"] 0
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set rows {}
set sinks {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      set net [get_nets -quiet [get_full_name $source]]
    } else {
      set net [get_nets -quiet -of_objects $source]
    }
    if {$net eq ""} {
      fail "no net at the source [get_full_name $source] of [get_name $clock]"
    }
    lappend queue [list $net 0 [get_name $clock] [get_full_name $source]]
  }
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth clock driver
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set cells 0
  set sink_count 0
  set sink_cap 0
  foreach pin $loads {
    set kind [tree_cell $pin]
    if {$kind eq ""} {
      incr sink_count
      set sink_cap [expr {$sink_cap + [[$pin liberty_port] capacitance NULL max]}]
      dict set sinks [get_full_name $pin] [list $depth [get_property $pin slew_max]]
      continue
    }
    incr cells
    set cell [get_cells -of_objects $pin]
    set output [output_pin $cell]
    lappend queue [list [get_nets -of_objects $output] [expr {$depth + 1}] $clock [get_full_name $cell]]
  }
  set pin_cap [sta::Net_pin_capacitance $net $scene max]
  set wire_cap [sta::Net_wire_capacitance $net $scene max]
  lappend rows [list $driver $clock $depth $name [llength $loads] $cells $sink_count \
                  [format %.2f [expr {$pin_cap * 1e15}]] [format %.2f [expr {$sink_cap * 1e15}]] [format %.2f [expr {$wire_cap * 1e15}]] \
                  [format %.1f [expr {[worst_slew $loads] * 1000}]]]
}
if {![llength $rows]} {
  fail "no clock net found"
}

# OUTPUT
file mkdir $out
set handle [open $out/nets.$corner.tsv w]
puts $handle "driver\tclock\tdepth\tnet\tloads\ttree_cells\tsinks\tpin_ff\tsink_pin_ff\twire_ff\tworst_load_slew_ps"
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
set handle [open $out/sinks.$corner.tsv w]
puts $handle "pin\tdepth\tslew_ps"
dict for {pin entry} $sinks {
  puts $handle "$pin\t[lindex $entry 0]\t[format %.1f [expr {[lindex $entry 1] * 1000}]]"
}
close $handle
puts "clock pricing: [llength $rows] clock nets, [dict size $sinks] sinks at $corner"
