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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; the RTL declares the ports and ties the outputs low"
