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

# Slew and capacitance keep a fifth of their limits, since sign-off's
# extraction read the SRAMs' read data nets up to 40% above the global
# routes' estimates.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
legalize_on_routes

# Setup is repaired first with 0.5 ns in hand: the global routes' estimates
# read long nets lighter than sign-off's extraction, and a 1.5 mm net from
# the loop estimator to the logger that they put at +0.2 ns missed setup by
# 0.27 ns at sign-off. Then the stock repair, hold included.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.5
repair_timing_helper
legalize_on_routes
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
