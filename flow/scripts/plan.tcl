# FLOORPLAN FIGURES
# Sizes in microns. The derivation of each is in the floorplan document.
# OUTLINES
# Fixed at the RTL freeze, from the partition at 54% utilization and a 3:1
# die. They are set as figures and no longer follow the synthesized area.
set plan(partition_die)       {1005.12 1292.76}
set plan(top_die)             {4785.12 1595.16}
set plan(utilization)         0.54   ;# partition cells and SRAMs over its core, at the freeze
set plan(utilization_margin)  0.015  ;# allowed distance from it at the floorplan (floorplan check)
set plan(utilization_max)     0.60   ;# the floorplan stops above this
set plan(aspect)              3.0    ;# top die width over height

set plan(site_width)          0.48
set plan(row_height)          3.78

set plan(partition_margin_x)  4.80   ;# partition die edge to core, 10 sites
set plan(partition_margin_y)  3.78   ;# one row
set plan(top_margin_x)        20.16  ;# top die edge to core, room for the supply ring
set plan(top_margin_y)        18.90

set plan(west_min)            500.0  ;# top west region, a 417 um SRAM and its halo
set plan(channel)             39.84  ;# plain channels beside partitions, at most 40 on the site grid
set plan(north_band)          181.44 ;# 48 rows
set plan(south_band)          83.16  ;# 22 rows

# SRAM KEEP-OUTS
set plan(sram_halo)           5.0    ;# hard keep-out on the sides that face logic
set plan(sram_pin_room)       15.12  ;# soft keep-out below the pin edge, four rows

# SCAN
# Every flop is swapped for its scan twin after the floorplan, and the
# partition's flops are stitched into four chains after a first placement.
set plan(scan_twins)          {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set plan(partition_chains)    4
set plan(chain_band)          15.12  ;# height of one serpentine pass, four rows

# LAYERS
set plan(partition_signal_layers) {Metal1 Metal5}
set plan(top_signal_layers)       {Metal1 TopMetal1}
set plan(partition_pin_layers)    {Metal3 Metal4}   ;# horizontal, vertical
set plan(top_pin_layers)          {Metal3 Metal4}

proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-9) * $pitch}
}
