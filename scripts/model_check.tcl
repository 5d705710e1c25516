# TIMING MODEL READ BACK
# Reads a written timing model beside the netlist it stands for. The model
# must hold every port of the netlist with its direction and no other, and
# setup, hold and clock-to-output arcs of each clock in CLOCKS. Exits 1 on a
# miss and 2 when an input can't be read.
foreach name {LEVEL MODEL NETLIST LIBERTY CLOCKS} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 2
  }
}
set label [file tail $::env(MODEL)]
foreach file [concat $::env(MODEL) $::env(NETLIST) $::env(LIBERTY)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL model $label: no $file"
    exit 2
  }
}

# NETLIST PORTS
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
set expected {}
foreach port [get_ports *] {
  set direction [sta::port_direction $port]
  if {$direction in {input output bidirect}} { dict set expected [get_full_name $port] $direction }
}

# MODEL
set handle [open $::env(MODEL)]
set head [read $handle 2000]
close $handle
if {![regexp {library\s*\(\s*"?([^")\s]+)} $head -> name] || [catch { read_liberty $::env(MODEL) } message]} {
  puts "FAIL model $label: unreadable[expr {[info exists message] ? ": $message" : ""}]"
  exit 2
}
set library [sta::find_liberty $name]
set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $::env(LEVEL)]}]
if {$cell eq "NULL"} {
  puts "FAIL model $label: no cell $::env(LEVEL) in library $name"
  exit 2
}

set found {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} { lappend bits [$members next] }
    $members finish
  }
  foreach bit $bits { dict set found [$bit name] [sta::liberty_port_direction $bit] }
}
$ports finish

set misses {}
dict for {name direction} $expected {
  if {![dict exists $found $name]} {
    lappend misses "port $name missing"
  } elseif {[dict get $found $name] ne $direction} {
    lappend misses "port $name is [dict get $found $name], $direction in the netlist"
  }
}
dict for {name direction} $found {
  if {![dict exists $expected $name]} { lappend misses "port $name not in the netlist" }
}

# ARCS
set arcs {}
foreach set [$cell timing_arc_sets] {
  set from [$set from]
  if {$from eq "NULL"} continue
  dict incr arcs "[$set role],[$from name]"
}
set summary {}
foreach clock $::env(CLOCKS) {
  set counts {}
  foreach {role word} {setup setup hold hold {Reg Clk to Q} clock-to-output} {
    set count [expr {[dict exists $arcs "$role,$clock"] ? [dict get $arcs "$role,$clock"] : 0}]
    if {!$count} { lappend misses "no $word arc of $clock" }
    lappend counts "$count $word"
  }
  lappend summary "$clock [join $counts {, }]"
}

# VERDICT
if {[llength $misses]} {
  set misses [concat [lsearch -all -inline $misses "no *"] [lsearch -all -inline -not $misses "no *"]]
  foreach line [lrange $misses 0 9] { puts "FAIL model $label: $line" }
  if {[llength $misses] > 10} { puts "FAIL model $label: [expr {[llength $misses] - 10}] more misses" }
  exit 1
}
puts "PASS model $label: [dict size $expected] ports of [file tail $::env(NETLIST)] alike; [join $summary {; }] arcs"
