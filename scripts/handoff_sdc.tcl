# HAND-OFF CONSTRAINTS OF ONE CORNER
# Reads a handed-off netlist and one corner's SPEF as sign-off reads its
# layout, then one constraint file. With PLAIN_OUT the file is the committed
# one with the port budget helper, and PLAIN_OUT gets it as plain SDC, each
# budget referred to the register that the helper chose here. With
# EFFECTIVE_OUT the constraints as the timer holds them are written there, for
# the hand-off's SDC check. Exits 2 on a missing input or an unknown line.
foreach name {LEVEL CORNER NETLIST SPEF LIBERTY LEF SDC} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(LIBERTY) $::env(LEF) $::env(SDC)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL setup: no $file"
    exit 2
  }
}

# DESIGN
foreach lef $::env(LEF) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# CONSTRAINTS
# The tree counts as built, so that the helper measures the propagated clocks
# on the extracted layout, as in the sign-off's own timing session.
set ::clock_tree_built 1
if {[catch { source $::env(SDC) } message]} {
  puts "FAIL setup: $::env(SDC): $message"
  exit 2
}
set_propagated_clock [all_clocks]

if {[info exists ::env(EFFECTIVE_OUT)]} {
  write_sdc -no_timestamp -digits 6 $::env(EFFECTIVE_OUT)
  set helper [expr {[info commands at_mean_arrival] ne ""}]
  puts "constraints of $::env(SDC) written to $::env(EFFECTIVE_OUT), port budget helper [expr {$helper ? "loaded" : "not loaded"}]"
}
if {![info exists ::env(PLAIN_OUT)]} {
  exit 0
}

# CHOSEN REFERENCE PINS
if {![array exists ::clock_arrival::chosen]} {
  puts "FAIL plain: $::env(SDC) chose no reference pin"
  exit 2
}
set reference {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[dict exists $reference $clock]} {
    puts "FAIL plain: two reference pins for $clock"
    exit 2
  }
  dict set reference $clock $pin
}

# PLAIN SDC
# The committed file is kept line by line. The helper's lines go, its words
# become the clock and reference pin chosen above, and each branch on a flow
# variable is resolved as sign-off reads it, where none is set. A comment
# paragraph keeps its sentences up to the first that speaks of the flow.
proc flow_sentence {text} { regexp {TEST_PINS_FREE|\mflow\M} $text }

proc wrap_comment {text indent} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$indent# $line $word"] > 80} {
      lappend lines "$indent# $line"
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  if {$line ne ""} { lappend lines "$indent# $line" }
  return $lines
}

proc flush_comment {} {
  upvar #0 comment comment output output
  if {![llength $comment]} return
  set text [join [lmap line $comment { regsub {^\s*#\s?} $line {} }] " "]
  if {![flow_sentence $text]} {
    lappend output {*}$comment
  } else {
    regexp {^(\s*)} [lindex $comment 0] -> indent
    set kept {}
    foreach sentence [regexp -all -inline {[^.]+(?:\.\s*|$)} $text] {
      if {[flow_sentence $sentence]} break
      lappend kept [string trim $sentence]
    }
    if {[llength $kept]} { lappend output {*}[wrap_comment [join $kept " "] $indent] }
  }
  set comment {}
}

set file [open $::env(SDC)]
set source [split [string trimright [read $file] \n] \n]
close $file

set output [list \
  "# Written by make handoff from $::env(SDC) for the $::env(CORNER) corner." \
  "# Port budgets count from the register nearest the mean clock arrival on" \
  "# this corner's netlist and SPEF." \
  ""]
set comment {}
set words {}
set skip 0
set unwrap 0
foreach line $source {
  if {$skip} {
    if {[regexp {^\}\s*$} $line]} { set skip 0 }
    continue
  }
  if {[regexp {^\s*#} $line] && ![regexp {^\s*#\s*[A-Z0-9 ,-]+$} $line]} {
    lappend comment $line
    continue
  }
  flush_comment
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} continue
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {![dict exists $reference $clock]} {
      puts "FAIL plain: no reference pin chosen for $clock"
      exit 2
    }
    dict set words $name "-clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]"
    continue
  }
  if {[regexp {^if \{(!?)\[info exists ::env\((\w+)\)\]\} \{\s*$} $line -> negated variable]} {
    if {[info exists ::env($variable)] == ($negated eq "!")} {
      set skip 1
    } else {
      set unwrap 1
    }
    continue
  }
  if {$unwrap && [regexp {^\}\s*$} $line]} {
    set unwrap 0
    continue
  }
  if {$unwrap} { regsub {^    } $line {} line }
  dict for {name text} $words { set line [string map [list "{*}\$$name" $text] $line] }
  if {[regexp {\{\*\}|::env|at_mean_arrival|^\s*(source|if|else|proc)\M} $line]} {
    puts "FAIL plain: cannot write as plain SDC: $line"
    exit 2
  }
  lappend output $line
}
flush_comment

set file [open $::env(PLAIN_OUT) w]
puts $file [join $output \n]
close $file
dict for {clock pin} $reference { puts "plain $::env(PLAIN_OUT): $clock from $pin" }
