include = "signoff/driggs_tsc.limits.toml"
design = "design_eco.json"
patience = 4

[files]
synth = "build/driggs_tsc_b/synth/synth.v"
def = "build/driggs_tsc_b/final/final.def"
gds = "build/driggs_tsc_b/final/final.gds"

# FROZEN START
# Revision B is a new layout of the top, built on the updated kit around
# the ECO partition. It drops into the chip in place of the ECO top, so its
# ports, pins, pin order and outline are held to the frozen top's.
[frozen]
start = "build/driggs_tsc/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B places, clocks, stitches and routes the top anew from its RTL on the updated kit, so every cell may differ from the frozen top's; equiv and rtl prove the logic, and the SRAM and partition places are held by make revision-b-check"

# TARGETS
# The ECO top's area and power goals, unchanged, and revision B's own: port
# skew within 0.45 ns and the mean core clock arrival at the top's registers
# within 3.0 ns at the slow corner.
[[goal]]
figure = "cell_area_um2"
max = 232000

[[goal]]
figure = "power_mw"
max = 180.8

[[goal]]
figure = "port_skew_ns"
max = 0.45

[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max = 3.0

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

# Revision B's functional constraints add the bounds of chain 7's hops
# between the clock domains, which pass lockup latches.
[[mode]]
name = "func"
sdc = ["constraints/driggs_tsc_b.sdc"]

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

[[allow]]
what = "latch"
names = ["scan_lockup_apb", "scan_lockup_core"]
reason = "lockup latches of scan chain 7, which leaves the APB domain for the core domain and comes back; each holds the last bit of its domain for half a cycle in shift mode, and functional mode never selects what it passes"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_pair*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL declares the ports and ties the outputs low. Revision B threads the partitions' own chains in a new order, so the partitions' scan inputs differ from the RTL's; a partition reads them only while scan_en is high, so they are held for the comparison like scan_en"

[[timing.offset]]
name = ["u_adc_input.sampled*"]
reason = "the lane inputs are timed against the core_clk pin with no least delay, so the registers that sample them hang on early leaves near the trunk; clocked with the others, some 3.5 ns late, they would need more delay in front of them at the slow corner than setup leaves. The falling-edge stage behind them stays on the tree"

[[crossing]]
scheme = "other"
from = ["scan_lockup_apb"]
to = ["u_pair0.scan_in"]
modes = ["func"]
reason = "scan chain 7's lockup latch into partition 0's scan input, which the partition's scan flop takes only while scan_en is high; functional mode holds scan_en low, and the hop is bounded by one core period in constraints/driggs_tsc_b.sdc"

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
