# UPDATED KIT WIRES
# The updated kit's layer and wire values, with sign-off's spread of 12%
# more capacitance at the slow corner and 12% less at the fast one, so that
# the estimates that steer the tree and the repair see what sign-off
# extracts.
set spread {slow 1.12 typ 1.0 fast 0.88}
set wire_margin [expr {[info exists ::wire_margin] ? $::wire_margin : 1.0}]
set file [open [file join $::env(UPDATED_KIT) setRC.tcl]]
set lines [split [read $file] "\n"]
close $file
foreach corner $::env(CORNERS) {
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
      continue
    }
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      set factor [expr {[dict get $spread $corner] * ($corner eq "slow" ? $wire_margin : 1.0)}]
      lset words $index+1 [expr {$factor * [lindex $words $index+1]}]
    }
    {*}$words -corner $corner
  }
}

# The tree's wires run on Metal4 and above, where the trunk and the feeds
# are fast, and the estimates price clock nets on the layers that they will
# be routed on, so the layers are set before the tree. Priced on the lower
# layers, the feed down the east channel read 0.83 ns against 0.34 ns routed.
set_routing_layers -clock Metal4-TopMetal1
