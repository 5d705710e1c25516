# SLOW CORNER WIRES
# Sign-off extracts the slow corner with 12% more wire capacitance than the
# nominal rules, and read the register read-back mux 0.5 ns worse than the
# flow's own extraction. The platform's wire values are set again for the
# slow corner with that share on their capacitance, so that the estimates
# that steer repair see the same.
set file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(set_layer_rc -layer|set_wire_rc)\s} $line]} {
    set words [regexp -all -inline {\S+} $line]
    set index [expr {[lsearch -exact $words -capacitance] + 1}]
    lset words $index [expr {1.12 * [lindex $words $index]}]
    {*}$words -corner slow
  }
}
close $file
