kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # top's own cells, partitions as macros: twice the 11,000 estimate

[limits]
ir_drop_pct = 1.0              # top's share of the 3% per rail; the partition holds the other 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# PORTS

[[timing.port]]
name = "adc_lane*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"                # the analog core launches on the divider clock that enters at core_clk

[[timing.port]]
name = "cor_*"
modes = ["func"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fbus_in*"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fbus_out*"
modes = ["func"]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 17

# OUTLINE
# Fixed at RTL freeze: 4785.12 x 1595.16 um, 3:1, from the partitions at 54% utilization.

[[goal]]
figure = "die_area_um2"
max = 7633100

[[goal]]
figure = "die_width_um"
min = 4785.0
max = 4785.2

[[goal]]
figure = "die_height_um"
min = 1595.0
max = 1595.3
