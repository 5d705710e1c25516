source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb 2_floorplan.sdc
file mkdir $::env(PLACE_OUT)
set out [file join $::env(PLACE_OUT) $stage]

proc last_number {text} {
  lindex [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:e[-+]?[0-9]+)?} $text] end
}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance} \
  -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out.hold.rpt
report_failing_paths -format tsv -max_count 200 -file $out.failing.tsv
with_output_to_variable setup_text { report_worst_slack -max -digits 3 }
with_output_to_variable tns_text { report_tns -max -digits 3 }
with_output_to_variable hold_text { report_worst_slack -min -digits 3 }
set worst [last_number $setup_text]
set wns [expr {min(0.0, $worst)}]
set tns [last_number $tns_text]
set hold [last_number $hold_text]

# The flow leaves the test pins free, so that repairs see the shift paths.
# Functional mode holds them at 0, as sign-off does.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance} \
  -format full_clock_expanded > $out.func_setup.rpt
with_output_to_variable setup_text { report_worst_slack -max -digits 3 }
with_output_to_variable tns_text { report_tns -max -digits 3 }
set func_worst [last_number $setup_text]
set func_wns [expr {min(0.0, $func_worst)}]
set func_tns [last_number $tns_text]

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# CONGESTION
set overflow -
if {[info exists ::env(REPORT_ROUTABILITY)]} {
  set routable [check_routability -report_file $out.congestion.rpt]
  set overflow [expr {$routable ? 0 : [llength [regexp -all -inline {violation type} [read [open $out.congestion.rpt]]]]}]
}

# LAYOUT FOR PICTURES AND EARLY CHECKS
write_def $out.def

set figures [open $out.figures w]
puts $figures [format "stage %s" $stage]
puts $figures [format "die_um %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $figures [format "core_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "macro_area_um2 %.0f" $macro_area]
puts $figures [format "utilization %.4f" $utilization]
puts $figures [format "worst_slack_ns %.3f" $worst]
puts $figures [format "wns_ns %.3f" $wns]
puts $figures [format "tns_ns %.3f" $tns]
puts $figures [format "hold_ns %.3f" $hold]
puts $figures [format "func_worst_slack_ns %.3f" $func_worst]
puts $figures [format "func_wns_ns %.3f" $func_wns]
puts $figures [format "func_tns_ns %.3f" $func_tns]
puts $figures "overflow $overflow"
close $figures
puts [read [open $out.figures]]
