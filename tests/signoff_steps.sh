#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export SIGNOFF_PENDING=${1:-tests/cases/signoff_pending}
SIGNOFF_LOGS=$(mktemp -d)
export SIGNOFF_LOGS
trap 'rm -rf "$SIGNOFF_LOGS"' EXIT
source scripts/signoff_steps.sh

# STEPS
# A listed miss must end PENDING without stopping the steps after it, a miss
# whose key only begins a listed key must FAIL, and the last step must run.
step listed_miss sh -c 'echo "clock pin at 1.30 ns"; exit 1'
step unlisted_miss sh -c 'echo "clock pin at 1.30 ns"; exit 1'
step after_misses sh -c 'echo "after_misses ran"'
step_summary
echo

# OUTCOMES
status=0
expect() {
  local key=$1
  local outcome=$2
  shift 2
  if [[ " $* " == *" $key "* ]]; then
    echo "ok $key: $outcome"
  else
    echo "FAIL signoff steps: $key did not end $outcome"
    status=1
  fi
}
expect listed_miss PENDING "${pending[@]}"
expect unlisted_miss FAIL "${failed[@]}"
expect after_misses PASS "${passed[@]}"
if [ "${#passed[@]}" -ne 1 ] || [ "${#pending[@]}" -ne 1 ] || [ "${#failed[@]}" -ne 1 ]; then
  echo "FAIL signoff steps: ${#passed[@]} passed, ${#pending[@]} pending, ${#failed[@]} failed, not 1 of each"
  status=1
fi
grep -qx "after_misses ran" "$step_logs/after_misses.log" || { echo "FAIL signoff steps: after_misses did not run"; status=1; }
[ $status = 0 ] && echo "PASS signoff steps" || echo "FAIL signoff steps"
exit $status
