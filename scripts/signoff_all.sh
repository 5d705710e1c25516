#!/usr/bin/env bash
# Builds every level of the frozen and the ECO design and revision B of the
# top from the checkout, runs the sign-off command whole on each, then the
# project's own checks. A miss
# fails the run unless signoff/pending lists its key. Each step's log is in
# build/signoff_all/.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff_all
mkdir -p "$out"
jobs=${SIGNOFF_JOBS:-8}
passed=()
pending=()
failed=()

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local key=$1
  shift
  local log=$out/$key.log
  local start=$SECONDS
  "$@" >"$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed+=("$key")
    echo "PASS $key ($((SECONDS - start)) s)"
  elif [ "$status" -eq 75 ]; then
    pending+=("$key")
    echo "PENDING $key ($((SECONDS - start)) s): open items all on signoff/pending:"
    grep -i "pending" "$log" | head -5 | sed 's/^/    /'
  elif listed "$key"; then
    pending+=("$key")
    echo "PENDING $key ($((SECONDS - start)) s): $(grep "^$key[[:space:]]" signoff/pending | cut -c1-120)"
  else
    failed+=("$key")
    echo "FAIL $key ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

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
step flat_timing make flat-timing
step scan_flush make scan-flush-lane_pair scan-flush-driggs_tsc
step xcheck_routed make xcheck-routed
step floorplan make floorplan-check-routed
step em make em-check

# ECO BUILD
step eco_build make eco-lane_pair eco-views-lane_pair eco-driggs_tsc
step eco_signoff_lane_pair signoff_whole signoff/lane_pair_eco.toml build/signoff/lane_pair_eco
step eco_signoff_driggs_tsc signoff_whole signoff/driggs_tsc_eco.toml build/signoff/driggs_tsc_eco

# OWN CHECKS, ECO
step eco_check make eco-check
step eco_flat_timing make flat-timing-eco
step eco_scan_flush make scan-flush-eco
step eco_em make em-check-eco
# REVISION B OF THE TOP
# A new layout of the top on the updated kit, around the ECO partition. Its
# whole sign-off renews the record.
step b_build make route-driggs_tsc_b
step b_signoff signoff_whole signoff/driggs_tsc_b.toml build/signoff/driggs_tsc_b --record

# OWN CHECKS, REVISION B
step b_check make revision-b-check
step b_flat_timing make flat-timing-b
step b_scan_flush make scan-flush-b
step b_xcheck_routed make xcheck-routed-b
step b_floorplan make floorplan-check-b
step b_em make em-check-b
step b_clock_arrivals make clock-arrivals-b clock-arrivals-bad hold-cells-bad

step handoff make handoff
step handoff_check make handoff-check

echo "${#passed[@]} passed, ${#pending[@]} pending, ${#failed[@]} failed"
if [ "${#pending[@]}" -gt 0 ]; then
  echo "pending: ${pending[*]}"
fi
if [ "${#failed[@]}" -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
