kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the 18,000 estimate

[limits]
ir_drop_pct = 2.0              # partition's share of the 3% per rail; the top holds the other 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# OUTLINE
# Fixed at RTL freeze: 1005.12 x 1292.76 um, the partition at 54% utilization.

[[goal]]
figure = "die_area_um2"
max = 1299400

[[goal]]
figure = "die_width_um"
min = 1005.0
max = 1005.2

[[goal]]
figure = "die_height_um"
min = 1292.7
max = 1292.8
