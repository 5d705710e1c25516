source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : $::env(RESULTS_DIR)}]

# The view's SDC has no set_driving_cell: the driver would be counted into
# every arc of the view and hide hold at the top.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted, with its clock tree propagated; a placed
# one has estimated wires and an ideal clock.
# VIEW_SPEF hands over an extraction made elsewhere: the ECO's views read
# the one that the ECO and sign-off time with, since this session's own
# extraction read the partition's setup paths up to 0.14 ns slower.
if {[string match 6_* $::env(VIEW_SOURCE)]} {
  set_propagated_clock [all_clocks]
  set spef $out/$::env(DESIGN_NAME)_$::env(CORNERS).spef
  if {[info exists ::env(VIEW_SPEF)]} {
    file copy -force $::env(VIEW_SPEF) $spef
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib

# PORT REGISTERS
# The mean clock arrival of the registers on port paths, which the top
# balances its own registers against. The view's least and most clock tree
# paths span every register, and a change of the tree inside moves them
# where the boundary registers stay.
set registers {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
  {^(scan_en|test_mode|.*rst_n)$}]
foreach path [find_timing_paths -path_delay max -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
  dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000 \
                -unique_paths_to_endpoint] {
  dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
set arrivals {}
foreach name [dict keys $registers] {
  set pins [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  if {[llength $pins] == 1 && ![string match RM_* [get_property [get_cells $name] ref_name]]} {
    lappend arrivals [get_property $pins arrival_max_rise]
  }
}
if {![llength $arrivals]} {
  error "no register on a port path"
}
set file [open $out/$::env(DESIGN_NAME)_$corner.ports w]
puts $file [format "port_registers %d mean_arrival_ns %.4f" [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
