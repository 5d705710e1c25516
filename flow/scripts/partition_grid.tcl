# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, horizontal straps on Metal5 and vertical ones on TopMetal1,
# which are also the supply pins that the top joins from TopMetal2. Metal1
# and Metal5 run the same way, so the rails reach TopMetal1 by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The stock grid stops at the SRAMs, whose supply pins run upright on Metal4.
# Metal5 straps across them join those pins to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
