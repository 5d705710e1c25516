# REPAIR ON THE GLOBAL ROUTES
# The stock flow's repair after global routing, with the cells that it adds
# kept in the region of their neighbours before each legalization, which
# would otherwise move them out of a unit's region, away from what they
# drive. The stock repair is turned off (SKIP_INCREMENTAL_REPAIR).
proc legalize_on_routes {} {
  source [file join $::env(FLOW_SCRIPTS) top_b_region_keep.tcl]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# The global routes' estimates read long nets lighter than sign-off's
# extraction. A 1.5 mm net from the loop estimator to the logger that they
# put at +0.2 ns missed setup by 0.27 ns at sign-off, a 4 mm configuration
# link into partition 3 missed by 0.08 ns, both on weak repeaters, and the
# SRAMs' read data and the partitions' dump words broke their capacitance
# limits by up to 40%. Slew, capacitance and setup are therefore repaired on
# estimates with a quarter more wire capacitance at the slow corner, slew
# with 30% of its limit in hand, capacitance with 20% and setup with
# 0.5 ns. Then the stock repair, hold included, on the plain estimates.
set ::wire_margin 1.25
source [file join $::env(FLOW_SCRIPTS) top_b_wire_rc.tcl]
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20 -verbose
legalize_on_routes

# In test mode the reset pin reaches the partitions through the bypass mux
# of the reset's edge copy, which placement puts in the west beside the
# telemetry logger. Repaired after the tree alone, that path missed its
# one-period bound into partition 3 by 36 ps at sign-off, so it is repaired
# here too, with test_mode at 1, on the same wires and ahead of the
# functional repair, which then sees the cells that it moved.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin 0.5
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
legalize_on_routes

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.5
set ::wire_margin 1.0
source [file join $::env(FLOW_SCRIPTS) top_b_wire_rc.tcl]
source [file join $::env(FLOW_SCRIPTS) top_b_lane_hold.tcl]
estimate_parasitics -global_routing
repair_timing_helper
legalize_on_routes
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
