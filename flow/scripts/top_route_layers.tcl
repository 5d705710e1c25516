source [file join $::env(FLOW_SCRIPTS) top_diodes.tcl]
source [file join $::env(FLOW_SCRIPTS) route_layers.tcl]
source [file join $::env(FLOW_SCRIPTS) top_wire_rc.tcl]

if {[info exists ::env(PNR_LEVEL_TCL)] && $::env(PNR_LEVEL_TCL) ne ""} {
  source $::env(PNR_LEVEL_TCL)
}
