include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair_eco.json"

[files]
synth = "build/lane_pair/synth/synth.v"
def = "build/lane_pair/eco/final.def"
gds = "build/lane_pair/eco/final.gds"

# FROZEN START
# The late kit update is applied to the frozen routed partition. The ECO
# resizes, buffers and moves cells and routes their nets again, so only the
# ports, the pins and the outline are held to the start here.
[frozen]
start = "build/lane_pair/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO resizes and buffers cells, absorbs inverters into the cells around them (a twin with an inverted input, the complement of a single driver, a register's inverted output), which the logic item does not allow, moves the cells that no longer fit and routes their nets again, and resizes banned cells of the clock tree; equiv and rtl prove the logic, and the SRAM places are held by make eco-check"

# ECO TARGETS
# Area and power of the ECO build. The late kit first grew the cell area
# from 654,579 to 669,615 um2 and the power from 39.152 to 40.395 mW (first
# ECO build); the growth over the frozen build is to be cut by a third.
[[goal]]
figure = "cell_area_um2"
max = 664600

[[goal]]
figure = "power_mw"
max = 40.00

# Every cell that kept its size is locked while the resized and new ones are
# legalized, so no more cells may move than were resized.
[[goal]]
figure = "moved_beyond_resized"
value = "cells_moved - cells_resized"
max = 0

# CORNERS
# The updated kit's extraction rules and the kit's current standard-cell
# Liberty, revision 0.1.4 (release 1.2). Sign-off reads the kit's own rules
# with 12% more capacitance at the slow corner and 12% less at the fast one,
# and make eco-kit writes the updated rules at that spread. The frozen build
# stays on the flow platform's Liberty, revision 0.1.3, as released.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/kit/rcx_patterns_max.rules"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/kit/rcx_patterns.rules"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/kit/rcx_patterns_min.rules"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/lane_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_pair_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the top's logs, which the partition's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["xe_in1", "test_mode"]
reason = "at three Farrow taps the east window ends at lane 2p+2, so xe_in1 (lane 2p+3) feeds no tap; test_mode bypasses reset synchronizers, and the partition has none"

[[retimed]]
registers = ["u_farrow0.*", "u_farrow1.*", "u_alignment.*"]
reason = "the register check pairs the Farrow and tap arrays (unpacked arrays of words) by name only in part, and found no partner for 1,474 of their bits on the routed netlist; the equivalence checker proves that netlist equal to the RTL with scan_en and test_mode at 0, and equiv proves it equal to the synthesized one"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL declares the ports and ties the outputs low"

[[timing.port]]
name = ["raw_lane*", "dump", "dump_sel", "capture", "cfg_sel", "cfg_write", "cfg_addr", "cfg_wdata", "pair_index"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["core_rst_n", "dly_apply", "dly_lane*", "scan_en", "test_mode"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["xw_in*", "scan_in"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["xe_in*"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["xw_out*", "xe_out*", "dump_word", "cfg_rdata", "scan_out"]
output_ns = [0.0, 6.0]
load_ff = 10

[[timing.port]]
name = ["cor_*"]
output_ns = [0.0, 3.8]
load_ff = 10

[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_4"

[[coverage.exclude]]
module = "pilot_notch"
text = ["difference > 15'sd8191", "difference < -15'sd8192"]
reason = "the rebuilt pilot is bounded by 2048 x 2047^2 / 2^21, below 4094, since the held sums are a 1024-frame average of 12-bit samples on a table vector of length 2047, and the sample by 2048, so the difference stays within 6142 and the 14-bit saturation is unreachable from the ports"
