include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair.json"

[files]
synth = "build/lane_pair/synth/synth.v"
def = "build/lane_pair/final/final.def"
gds = "build/lane_pair/final/final.gds"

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
