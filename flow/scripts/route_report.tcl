source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
file mkdir $::env(REPORT_OUT)
set out [file join $::env(REPORT_OUT) 6_final]

proc last_number {text} {
  lindex [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:e[-+]?[0-9]+)?} $text] end
}

# EXTRACTED WIRES
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
read_spef $out.spef

# TIMING
# Functional mode holds the test pins at 0, as sign-off does; the flow left
# scan_en free, so the shift paths count in the second set of figures.
set figures [open $out.figures w]
foreach mode {shift_free func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  foreach corner $::env(CORNERS) {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format end }
      set slacks [lmap {match value state} [regexp -all -inline {([-0-9.]+)\s+\((VIOLATED|MET)\)} $text] {set value}]
      puts $figures [format "%s_%s_%s_ns %.2f" $mode $corner $kind [tcl::mathfunc::min {*}$slacks]]
    }
  }
  with_output_to_variable tns_text { report_tns -max -digits 3 }
  with_output_to_variable hold_tns_text { report_tns -min -digits 3 }
  puts $figures [format "%s_tns_ns %.3f" $mode [last_number $tns_text]]
  puts $figures [format "%s_hold_tns_ns %.3f" $mode [last_number $hold_tns_text]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $out.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $out.hold.rpt
report_clock_skew > $out.skew.rpt

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set fill 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $figures [format "cells %d" $cells]
puts $figures [format "fill_cells %d" $fill]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "macro_area_um2 %.0f" $macro_area]
puts $figures [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
close $figures
puts [read [open $out.figures]]
