foreach name {NETLIST SPEF SDC CORNER STDCELL_LIBERTY VIEWS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock arrivals: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set out $::env(OUT)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : [file tail [file dirname [file dirname $::env(NETLIST)]]]}]
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set sram_corner [string map {m40C m55C} $corner]
set role [lindex [split $corner _] 0]

proc fail {reason} {
  puts "FAIL clock arrivals: $reason"
  exit 1
}

proc optional {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# INPUTS
set libraries [list $::env(STDCELL_LIBERTY)/sg13g2_stdcell_$corner.lib \
                 $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram_corner.lib \
                 $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib \
                 $::env(VIEWS)/lane_pair_$role.lib]
set report [optional SIGNOFF_REPORT]
set record [optional LIBRARY_RECORD]
foreach file [concat $libraries [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] $report $record] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

set inputs ""
if {$report ne ""} {
  set handle [open $report]
  set inputs [read $handle]
  close $handle
}

# LIBRARIES AGAINST THE RUN
# A run is timed on the libraries that its own timing session read. A library
# that has moved since (a partition view of another checkout) is matched by
# the checksum that the run's report keeps for it.
if {$record ne ""} {
  set handle [open $record]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> used]} {
    fail "no list of libraries in $record"
  }
  foreach library $libraries {
    set same [lsearch -inline -all -glob $used */[file tail $library]]
    if {[llength $same] != 1} {
      fail "[file tail $library] is not among the libraries of the run ($record)"
    }
    set theirs [lindex $same 0]
    if {[file isfile $theirs]} {
      if {[catch {exec cmp -s $library $theirs}]} {
        fail "$library differs from $theirs, which the run was timed with"
      }
    } elseif {[regexp "\"\[^\"\]*/[file tail $library]\": \"(\[0-9a-f\]{64})\"" $inputs -> sum]} {
      if {[lindex [exec sha256sum $library] 0] ne $sum} {
        fail "$library differs from the [file tail $library] that the run was timed with"
      }
    } else {
      fail "$theirs, which the run was timed with, is gone and the run's report has no checksum of it"
    }
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design driggs_tsc

# The constraints set loads, and a load set after the parasitics is timed
# wrongly, so the parasitics are read last.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ARRIVALS
# Each figure is the latency of the pin's active edge from the clock's own
# edge, early and late as the derates give them.
set clock [get_clocks core_clk]
if {$clock eq ""} {
  fail "no clock core_clk in $::env(SDC)"
}
set edge_time(^) [sta::time_sta_ui [lindex [$clock waveform] 0]]
set edge_time(v) [sta::time_sta_ui [lindex [$clock waveform] 1]]

proc arrival {pin source} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\(core_clk ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> mark rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$mark ne $source} {
      continue
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend found [list $early $late]
      }
    }
  }
  if {[llength $found] > 1} {
    fail "core_clk reaches [get_full_name $pin] both inverted and not"
  }
  return [lindex $found 0]
}

# Partition pins
set port [arrival [get_ports core_clk] ^]
if {$port eq ""} {
  fail "no arrival at the core_clk port"
}
set partition_pins [lsort [lmap instance [get_cells -quiet -filter "ref_name == lane_pair" *] { string cat [get_full_name $instance] /core_clk }]]
if {![llength $partition_pins]} {
  fail "no partition (lane_pair) in $::env(NETLIST)"
}
set partitions {}
foreach name $partition_pins {
  set times [arrival [get_pins $name] ^]
  if {$times eq ""} {
    fail "core_clk does not reach $name"
  }
  lappend partitions [list $name [expr {[lindex $times 0] - [lindex $port 0]}] [expr {[lindex $times 1] - [lindex $port 1]}]]
}

# Top registers
# Partitions and SRAMs are macros and clock gates drive a clock, so neither
# is a sink of the top's tree. The rest are flops and latches on either edge.
set standard_cells [get_name [lindex [get_libs sg13g2_stdcell*] 0]]
set registers {}
foreach {source option} {^ -rise_clock v -fall_clock} {
  foreach pin [all_registers $option core_clk -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {![string match $standard_cells/* [get_full_name [get_lib_cells -of_objects $instance]]]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} {
      fail "$name is clocked on both edges of core_clk"
    }
    set times [arrival $pin $source]
    if {$times eq ""} {
      fail "no arrival of core_clk at $name"
    }
    lassign $times early late
    set early [expr {$early - $edge_time($source)}]
    set late [expr {$late - $edge_time($source)}]
    dict set registers $name [list [expr {$source eq "^" ? "rise" : "fall"}] $early $late [expr {($early + $late) / 2}]]
  }
}
set count [dict size $registers]
if {!$count} {
  fail "no register of the top's own is clocked by core_clk"
}

set sum 0.0
set earliest {"" 1e9}
set latest {"" -1e9}
dict for {name times} $registers {
  lassign $times edge early late middle
  set sum [expr {$sum + $middle}]
  if {$early < [lindex $earliest 1]} {
    set earliest [list $name $early]
  }
  if {$late > [lindex $latest 1]} {
    set latest [list $name $late]
  }
}
set mean [expr {$sum / $count}]

# TABLE
file mkdir $out
set handle [open $out/registers.$corner.tsv w]
puts $handle "pin\tedge\tearly_ns\tlate_ns\tmiddle_ns"
foreach {name times} [lsort -stride 2 -index {1 2} -real -decreasing $registers] {
  puts $handle [join [concat [list $name] [lindex $times 0] [lmap value [lrange $times 1 end] { format %.4f $value }]] \t]
}
close $handle

set lines [list "core_clk arrivals, $label, func, $corner (ns after the clock edge at the port)" ""]
lappend lines [format "%-34s %8s %8s" "partition pin, rise" "early" "late"]
foreach partition $partitions {
  lassign $partition name early late
  lappend lines [format "%-34s %8.3f %8.3f" $name $early $late]
}
lappend lines ""
lappend lines [format "%-34s %8d" "top registers" $count]
lappend lines [format "%-34s %8.3f  %s (early)" "earliest" [lindex $earliest 1] [lindex $earliest 0]]
lappend lines [format "%-34s %8.3f  %s (late)" "latest" [lindex $latest 1] [lindex $latest 0]]
lappend lines [format "%-34s %8.3f  (midway between early and late)" "mean" $mean]

set failures {}
if {$report ne ""} {
  set key clock_arrival_core_clk_func_${corner}_ns
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $inputs -> figure]} {
    fail "no $key in $report"
  }
  set difference [expr {$mean - $figure}]
  lappend lines [format "%-34s %8.3f  difference %+.4f" "sign-off mean" $figure $difference]
  if {abs($difference) > 0.005} {
    lappend failures "mean [format %.4f $mean] ns differs from sign-off's $figure ns by more than 5 ps"
  }
}

set targets {}
set pair_limit [optional PAIR_LIMIT]
if {$pair_limit ne ""} {
  foreach partition $partitions {
    lappend targets [list "[lindex $partition 0], late" $pair_limit [lindex $partition 2]]
  }
}
set latest_limit [optional LATEST_LIMIT]
if {$latest_limit ne ""} {
  lappend targets [list "latest register, late" $latest_limit [lindex $latest 1]]
}
set mean_limit [optional MEAN_LIMIT]
if {$mean_limit ne ""} {
  lappend targets [list "mean of the registers" $mean_limit $mean]
}
if {[llength $targets]} {
  lappend lines ""
  lappend lines [format "%-34s %8s %8s  %s" "target" "limit" "figure" "verdict"]
  foreach target $targets {
    lassign $target name limit figure
    set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
    lappend lines [format "%-34s %8.3f %8.3f  %s" $name $limit $figure $verdict]
    if {$verdict eq "FAIL"} {
      lappend failures "$name [format %.3f $figure] ns over $limit ns"
    }
  }
}

set handle [open $out/arrivals.$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts ""
foreach failure $failures {
  puts "FAIL clock arrivals: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS clock arrivals: $corner"
