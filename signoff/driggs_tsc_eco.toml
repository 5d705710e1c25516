include = "signoff/driggs_tsc.limits.toml"
design = "design_eco.json"
patience = 4

[files]
synth = "build/driggs_tsc/eco_synth/synth.v"
def = "build/driggs_tsc/eco/final.def"
gds = "build/driggs_tsc/eco/final.gds"

# FROZEN START
# The late kit update is applied to the frozen routed top. The ECO resizes,
# buffers and moves cells and routes their nets again, so only the ports,
# the pins and the outline are held to the start here.
[frozen]
start = "build/driggs_tsc/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO resizes and buffers cells, absorbs inverters into the cells around them (a twin with an inverted input, the complement of a single driver, a register's inverted output), which the logic item does not allow, moves the cells that no longer fit and routes their nets again, and resizes banned cells of the clock tree; equiv and rtl prove the logic, and the SRAM and partition places and the partition pins are held by make eco-check"

# ECO TARGETS
# Area and power of the ECO build. The late kit first grew the cell area
# from 210,757 to 242,814 um2 and the power from 175.204 to 183.663 mW (first
# ECO build); the growth over the frozen build is to be cut by a third.
[[goal]]
figure = "cell_area_um2"
max = 232000

[[goal]]
figure = "power_mw"
max = 180.8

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
sdc = ["constraints/driggs_tsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/driggs_tsc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "lane_pair"
lef = "build/lane_pair/eco/views/lane_pair.lef"
gds = "build/lane_pair/eco/final.gds"
lib = { slow = "build/lane_pair/eco/views/lane_pair_slow.lib", fast = "build/lane_pair/eco/views/lane_pair_fast.lib", typical = "build/lane_pair/eco/views/lane_pair_typ.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "every access is one 32-bit word, so the byte address bits 1:0 are ignored, and the bridge takes a transfer from its setup phase and ends it with PREADY, so PENABLE carries nothing that it uses"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL declares the ports and ties the outputs low"

[[timing.offset]]
name = ["u_adc_input.sampled*"]
reason = "the lane inputs are timed against the core_clk pin with no least delay, so the registers that sample them hang on early leaves near the trunk; clocked with the others, some 3.5 ns late, they would need more delay in front of them at the slow corner than setup leaves. The falling-edge stage behind them stays on the tree"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside reset pins, each through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_access_engine.ack", "u_core_reset.stage2"]
modes = ["func"]
reason = "the handshake's request and acknowledge, and the synchronized core reset that the APB side watches, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_address", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
modes = ["func"]
reason = "hold registers, stable while the request is up; the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_access_engine.response_data", "u_access_engine.response_error"]
modes = ["func"]
reason = "response registers, stable while the acknowledge is up; the APB side loads them on the synchronized acknowledge"
# shift mode keeps the functional budgets
[[timing.port]]
name = ["adc_lane*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cor_*", "scan_out"]
output_ns = [0.0, 3.4]
load_ff = 10

[[timing.port]]
name = ["fbus_in*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["fbus_out*"]
modes = ["shift"]
output_ns = [0.0, 4.1]
load_ff = 10

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["core_clk", "apb_clk", "core_rst_n", "apb_rst_n"]
driver = "sg13g2_buf_4"

[[coverage.exclude]]
module = "pilot_notch"
text = ["difference > 15'sd8191", "difference < -15'sd8192"]
reason = "the rebuilt pilot is bounded by 2048 x 2047^2 / 2^21, below 4094, since the held sums are a 1024-frame average of 12-bit samples on a table vector of length 2047, and the sample by 2048, so the difference stays within 6142 and the 14-bit saturation is unreachable from the ports"
