source [file join $::env(FLOW_SCRIPTS) top_b_region_keep.tcl]
# The diodes join port nets into the partitions too, which are held.
set held {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    lappend held [$net getName]
    unset_dont_touch [get_nets [$net getName]]
  }
}
source [file join $::env(FLOW_SCRIPTS) top_diodes.tcl]
foreach name $held {
  set_dont_touch [get_nets $name]
}
source [file join $::env(FLOW_SCRIPTS) route_layers.tcl]
source [file join $::env(FLOW_SCRIPTS) top_b_wire_rc.tcl]

if {[info exists ::env(PNR_LEVEL_TCL)] && $::env(PNR_LEVEL_TCL) ne ""} {
  source $::env(PNR_LEVEL_TCL)
}
