# FLAT TIMING ACROSS THE HIERARCHY
# Reads the top and the partition as the sign-off runs left them (netlists
# and extracted parasitics), links the top with every partition flat, and
# times one mode at one corner. Exits non-zero on a negative slack or a
# missing input.
foreach name {PAIR_OUT TOP_OUT MODE CORNER SDC REPORT STDCELL_LIBERTY} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 2
  }
}
set pair $::env(PAIR_OUT)
set top $::env(TOP_OUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set sram_corner [string map {m40C m55C} $corner]

set inputs [list $::env(STDCELL_LIBERTY)/sg13g2_stdcell_$corner.lib $pair/layout/final.v $top/layout/final.v $pair/parasitics/$corner.spef $top/parasitics/$corner.spef]
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL setup: no $file"
    exit 2
  }
}

# LIBRARIES
# The standard cells come from the folder that the build was signed off on:
# the flow platform's Liberty for the frozen build, the kit's own later
# revision for the ECO build.
read_liberty $::env(STDCELL_LIBERTY)/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# NETLISTS AND PARASITICS
read_verilog $pair/layout/final.v
read_verilog $top/layout/final.v
link_design driggs_tsc
read_spef $top/parasitics/$corner.spef
foreach instance {u_pair0 u_pair1 u_pair2 u_pair3} {
  read_spef -path $instance $pair/parasitics/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which the constraints
# compute when they are read: read them again once the clocks propagate.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORT
# Port budgets are judged at each level against that level's own registers,
# which a flat mean arrival over both levels moves, so only the paths from
# register to register (SRAMs included) are held here.
proc worst_between_registers {delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -from [all_registers] -to [all_registers] \
                  -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set setup [worst_between_registers max]
set hold [worst_between_registers min]
if {$setup > 1e8 || $hold > 1e8} {
  puts "FAIL flat timing: no path between registers was found"
  exit 2
}
set out [open $::env(REPORT) w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "setup_slack_ns [format %.3f $setup]"
puts $out "hold_slack_ns [format %.3f $hold]"
close $out
file delete -force $::env(REPORT).paths
report_checks -path_delay max -from [all_registers] -to [all_registers] -sort_by_slack -group_path_count 5 -format full_clock_expanded >> $::env(REPORT).paths
report_checks -path_delay min -from [all_registers] -to [all_registers] -sort_by_slack -group_path_count 5 -format full_clock_expanded >> $::env(REPORT).paths
puts "flat $mode $corner setup [format %.3f $setup] hold [format %.3f $hold]"
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat timing: $mode $corner"
  exit 1
}
puts "PASS flat timing: $mode $corner"
