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
