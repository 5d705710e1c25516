# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, vertical straps on TopMetal1 outside the partitions, and
# horizontal TopMetal2 straps over the whole die, which carry power only and
# are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.4 -offset 25.2 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions' supply pins are their TopMetal1 straps: the TopMetal2 straps
# that cross them only need vias.
define_pdn_grid -name partition -macro -cells {lane_pair} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps across the SRAMs' upright Metal4 supply pins, joined to the
# TopMetal1 straps above them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
