#!/usr/bin/env bash
# Runs every landing check, counts passes and failures, and fails if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# MODEL AND VECTORS
step model python3 -m pytest -q model/test_model.py

# FUNCTION
step signoff_top signoff run signoff/driggs_tsc.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_top
step signoff_pair signoff run signoff/lane_pair.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_pair
step mutants_top signoff run signoff/driggs_tsc.toml --only mutants -j 8 --out build/signoff/ci_mutants_top
step mutants_pair signoff run signoff/lane_pair.toml --only mutants -j 8 --out build/signoff/ci_mutants_pair

# ECO RTL
# The frozen RTL with the ECO's patches (eco/rtl), which the ECO build and
# revision B are laid out from, and the SRAM input check, which must fail on
# the frozen RTL in the reset test, where a core reset meets SRAM accesses,
# and on nothing else. The ECO configuration's corners read
# the updated kit's extraction rules, so the kit is written first.
sram_check_bad() {
  local out=build/signoff/ci_sram_check_bad
  signoff run tests/cases/sram_check_bad.toml --only design,bench -j 4 --out "$out"
  python3 - "$out/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
bench = report["checks"]["bench"]
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
failed = [item for item in runs if item["status"] == "fail"]
caught = [item for item in failed if "SRAM inputs changed between" in item["text"]]
resets = [item for item in caught if item["name"] == "run/test=resets"]
print(f"verdict {report['verdict']}, bench {bench['status']}, {len(caught)} of {len(runs)} runs failed on the SRAM input check,"
      f" {len(failed) - len(caught)} on another, the reset test {'among them' if resets else 'not among them'}")
sys.exit(0 if report["verdict"] == "FAIL" and resets and len(caught) == len(failed) else 1)
PY
}
step eco_rtl make eco-rtl eco-kit
step signoff_top_eco signoff run signoff/driggs_tsc_eco.toml --only design,bench,coverage -j 4 --out build/signoff/ci_top_eco
step mutants_top_eco signoff run signoff/driggs_tsc_eco.toml --only mutants -j 8 --out build/signoff/ci_mutants_top_eco
step sram_check_bad sram_check_bad
step sram_check make sram-check

# OWN SIMULATIONS
step xcheck make xcheck
step scan_flush make scan-flush-check
step electromigration make em-check-bad

# LAYOUT FLOW OF THE PARTITION
step flow make ci-flow
step equivalence make ci-equivalence
step floorplan make ci-def

# EARLY SIGN-OFF OF EVERY LEVEL
step early_pair signoff run signoff/lane_pair.toml --early build/lane_pair/place/place.def -j 4 --out build/signoff/ci_early_pair
step synth_top make synth-driggs_tsc
step early_top signoff run signoff/driggs_tsc.toml --early build/driggs_tsc/synth/synth.v -j 4 --out build/signoff/ci_early_top

echo "$passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
