# BOUNDARY PATHS
# Times every partition pin of the top at one corner on paths between
# registers, once with the partitions as their Liberty views (as the top's
# sign-off sees them) and once flat with their netlists and parasitics, and
# writes the worst slack through each pin. Exits non-zero on a missing input.
foreach name {PAIR_OUT TOP_OUT VIEWS CORNER SDC OUT VIEW} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 2
  }
}
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set sram_corner [string map {m40C m55C} $corner]
set pair $::env(PAIR_OUT)
set top $::env(TOP_OUT)
set view_lib $::env(VIEWS)/lane_pair_${role}.lib
set inputs [list $top/layout/final.v $top/parasitics/$corner.spef]
if {$::env(VIEW) eq "flat"} {
  lappend inputs $pair/layout/final.v $pair/parasitics/$corner.spef
} else {
  lappend inputs $view_lib
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL setup: no $file"
    exit 2
  }
}

# LIBRARIES AND NETLISTS
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {$::env(VIEW) eq "flat"} {
  read_verilog $pair/layout/final.v
} else {
  read_liberty $view_lib
}
read_verilog $top/layout/final.v
link_design driggs_tsc
read_spef $top/parasitics/$corner.spef
if {$::env(VIEW) eq "flat"} {
  foreach instance {u_pair0 u_pair1 u_pair2 u_pair3} {
    read_spef -path $instance $pair/parasitics/$corner.spef
  }
}

# CONSTRAINTS
# Read twice: the port budgets count from the mean clock arrival, which the
# constraints compute once the clocks propagate.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PINS
# Only paths between registers: port budgets count from each level's own
# mean clock arrival and are judged by that level's sign-off.
set registers [all_registers]
set out [open $::env(OUT) w]
set untimed 0
foreach instance {u_pair0 u_pair1 u_pair2 u_pair3} {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [string match *core_clk $name] || [string match *scan* $name] || [string match *test_mode $name]} {
      continue
    }
    foreach delay {max min} {
      if {$::env(VIEW) ne "flat" && $direction eq "input"} {
        set paths [find_timing_paths -from $registers -to $pin -path_delay $delay -group_path_count 1]
      } elseif {$::env(VIEW) ne "flat"} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -from $registers -through $pin -path_delay $delay -group_path_count 1]
      }
      # A path that ends at a port is timed against a port budget: take the
      # worst one that ends inside instead.
      if {[llength $paths] && [get_property [get_property [lindex $paths 0] endpoint] is_port]} {
        set paths [find_timing_paths {*}[expr {$::env(VIEW) eq "flat" ? [list -from $registers] : {}}] \
          -through $pin -to $registers -path_delay $delay -group_path_count 1]
      }
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $out [join [list $delay $name $direction [format %.4f [get_property $path slack]] $start $end] "\t"]
    }
  }
}
close $out

# CLOCK ARRIVALS
# Insertion at the partitions' clock pins and at the top's registers.
if {$::env(VIEW) ne "flat"} {
  set clock_out [open $::env(OUT).clock w]
  foreach instance {u_pair0 u_pair1 u_pair2 u_pair3} {
    set pin [get_pins $instance/core_clk]
    puts $clock_out [format "%s late %.3f early %.3f" $instance [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $clock_out
  report_clock_latency -clock core_clk >> $::env(OUT).clock
}

# Full reports of the pins asked for, to read a difference between the two
if {[info exists ::env(REPORT_PINS)]} {
  foreach name $::env(REPORT_PINS) {
    set pin [get_pins $name]
    foreach delay {max min} {
      if {$::env(VIEW) ne "flat" && [get_property $pin direction] eq "input"} {
        report_checks -to $pin -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins} -digits 3 >> $::env(OUT).paths
      } else {
        report_checks -through $pin -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins} -digits 3 >> $::env(OUT).paths
      }
    }
  }
}
puts "PASS boundary paths: $::env(VIEW) $corner"
