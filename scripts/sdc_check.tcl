# HAND-OFF SDC AGAINST THE COMMITTED SDC
# tclsh scripts/sdc_check.tcl LABEL COMMITTED HANDED_OFF
# Both files are constraints as the timer held them (write_sdc) on the same
# netlist and SPEF: the committed SDC read with the port budget helper, and
# the handed-off SDC read without it. Every port delay must agree in value,
# clock, clock edge and reference pin, and every other constraint must be
# there in both. Exits 1 on a difference and 2 when a file can't be read.
if {[llength $argv] != 3} {
  puts "usage: tclsh scripts/sdc_check.tcl LABEL COMMITTED HANDED_OFF"
  exit 2
}
lassign $argv label committed handed_off

proc port_delay {kind args} {
  upvar #0 reading_delays delays reading_references references
  set value [lindex $args 0]
  set clock ""
  set clock_edge rise
  set reference ""
  set sides {}
  set edges {}
  set ports {}
  for {set at 1} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -clock { set clock [lindex $args [incr at] 0] }
      -reference_pin { set reference [lindex $args [incr at] 0] }
      -clock_fall { set clock_edge fall }
      -min - -max { lappend sides [string range $word 1 end] }
      -rise - -fall { lappend edges [string range $word 1 end] }
      -add_delay {}
      default {
        if {[string match -* $word]} { error "unknown option $word" }
        lappend ports {*}$word
      }
    }
  }
  if {![llength $sides]} { set sides {min max} }
  if {![llength $edges]} { set edges {rise fall} }
  if {$reference ne ""} { incr references }
  foreach port $ports {
    foreach side $sides {
      foreach edge $edges {
        dict set delays [list $kind $port $side $edge $clock $clock_edge] [list $value $reference]
      }
    }
  }
}

# Reads one file in a safe interpreter: object queries return tagged names,
# port delays are recorded, and every other command is kept as its text.
proc read_constraints {file} {
  upvar #0 reading_delays delays reading_references references reading_others others
  set delays {}
  set references 0
  set others {}
  if {![file readable $file] || [file size $file] == 0} { error "no $file" }
  set reader [interp create -safe]
  foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
    $reader eval [list proc get_$kind {args} "return \[lmap name \[lindex \$args end\] { list $kind \$name }\]"]
  }
  $reader eval { proc current_design {args} { return design } }
  $reader alias set_input_delay port_delay input
  $reader alias set_output_delay port_delay output
  $reader alias unknown record_other
  set handle [open $file]
  set text [read $handle]
  close $handle
  $reader eval $text
  interp delete $reader
  return [list $delays $references $others]
}

proc record_other {args} {
  upvar #0 reading_others others
  dict incr others $args
}

proc describe {key} {
  lassign $key kind port side edge clock clock_edge
  return "$kind [lindex $port 1] $side $edge against [lindex $clock 1] $clock_edge"
}

foreach {side file} [list committed $committed handed_off $handed_off] {
  if {[catch { read_constraints $file } result]} {
    puts "FAIL sdc $label: $side constraints unreadable: $result"
    exit 2
  }
  lassign $result delays($side) references($side) others($side)
}

# PORT DELAYS
set differences {}
dict for {key value} $delays(committed) {
  if {![dict exists $delays(handed_off) $key]} {
    lappend differences "[describe $key]: [lindex $value 0] in committed, missing in handed-off"
  } elseif {[dict get $delays(handed_off) $key] ne $value} {
    lassign $value delay reference
    lassign [dict get $delays(handed_off) $key] other_delay other_reference
    lappend differences "[describe $key]: $delay from [lindex $reference 1] in committed,\
      $other_delay from [lindex $other_reference 1] in handed-off"
  }
}
dict for {key value} $delays(handed_off) {
  if {![dict exists $delays(committed) $key]} {
    lappend differences "[describe $key]: missing in committed, [lindex $value 0] in handed-off"
  }
}

# OTHER CONSTRAINTS
set other_differences 0
foreach {one two} {committed handed_off handed_off committed} {
  dict for {command count} $others($one) {
    set there [expr {[dict exists $others($two) $command] ? [dict get $others($two) $command] : 0}]
    if {$there < $count} {
      incr other_differences
      if {$other_differences <= 10} { lappend differences "only in $one: [string range $command 0 150]" }
    }
  }
}

# VERDICT
set ports [lsort -unique [lmap key [dict keys $delays(committed)] { lindex $key 1 }]]
if {![dict size $delays(committed)]} {
  puts "FAIL sdc $label: no port delay in the committed constraints"
  exit 2
}
if {!$references(committed)} {
  puts "FAIL sdc $label: no port delay with a reference pin in the committed constraints"
  exit 2
}
if {[llength $differences]} {
  foreach line [lrange $differences 0 5] { puts "FAIL sdc $label: $line" }
  if {[llength $differences] > 6} { puts "FAIL sdc $label: [expr {[llength $differences] - 6}] more differences" }
  exit 1
}
puts "PASS sdc $label: [dict size $delays(committed)] port delays on [llength $ports] ports alike\
  ($references(committed) lines with a reference pin), [dict size $others(committed)] other constraints alike"
