#!/usr/bin/env bash
# Builds every level of the frozen and the ECO design and revision B of the
# top from the checkout, runs the sign-off command whole on each, then the
# project's own checks. A miss
# fails the run unless signoff/pending lists its key. Each step's log is in
# build/signoff_all/.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
source scripts/signoff_steps.sh

# Only SIGNOFF PASS passes here. SIGNOFF OPEN, where every miss is on the
# pending list, ends with 75 and shows as pending; any other end fails.
signoff_whole() {
  signoff run "$1" -j "$jobs" --out "$2" "${@:3}"
  local status=$?
  test -s "$2/report.json" || { echo "no report.json in $2 (signoff ended with $status)"; return 1; }
  python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print("verdict", verdict); sys.exit({"PASS": 0, "OPEN": 75}.get(verdict, 1))' "$2/report.json" || return $?
  [ "$status" -eq 0 ] || { echo "signoff ended with $status"; return 1; }
}

# FROZEN BUILD
step build_lane_pair make views-lane_pair
step build_driggs_tsc make route-driggs_tsc
step signoff_lane_pair signoff_whole signoff/lane_pair.toml build/signoff/lane_pair_full
step signoff_driggs_tsc signoff_whole signoff/driggs_tsc.toml build/signoff/driggs_tsc_full

# OWN CHECKS, FROZEN
# make -k runs every target of a step after one of them fails, and the step
# still fails. Such a step's key must never be listed as pending; a target
# whose miss may be pending gets a step of its own.
step flat_timing make flat-timing
step scan_flush make -k scan-flush-lane_pair scan-flush-driggs_tsc
step xcheck_routed make -k xcheck-routed
step floorplan make floorplan-check-routed
step em make em-check

# ECO BUILD
step eco_build make eco-lane_pair eco-views-lane_pair eco-driggs_tsc synth-driggs_tsc_eco
step eco_signoff_lane_pair signoff_whole signoff/lane_pair_eco.toml build/signoff/lane_pair_eco
step eco_signoff_driggs_tsc signoff_whole signoff/driggs_tsc_eco.toml build/signoff/driggs_tsc_eco

# OWN CHECKS, ECO
step eco_check make eco-check
step eco_flat_timing make flat-timing-eco
step eco_xcheck_routed make -k xcheck-routed-eco
step sram_check make sram-check
step eco_scan_flush make -k scan-flush-eco
step eco_em make em-check-eco
# REVISION B OF THE TOP
# A new layout of the top on the updated kit, around the ECO partition.
step b_build make route-driggs_tsc_b
step b_signoff signoff_whole signoff/driggs_tsc_b.toml build/signoff/driggs_tsc_b

# OWN CHECKS, REVISION B
step b_check make revision-b-check
step b_flat_timing make flat-timing-b
step b_scan_flush make scan-flush-b
step b_xcheck_routed make -k xcheck-routed-b
step b_floorplan make floorplan-check-b
step b_em make em-check-b
step b_clock_arrivals make clock-arrivals-b
step clock_arrivals_bad make clock-arrivals-bad
step hold_cells_bad make hold-cells-bad

step handoff make handoff
step handoff_check make handoff-check

step_summary
