# Sourced by scripts/signoff_all.sh and tests/signoff_steps.sh, from the top
# of the checkout.
pending_list=${SIGNOFF_PENDING:-signoff/pending}
step_logs=${SIGNOFF_LOGS:-build/signoff_all}
mkdir -p "$step_logs"
passed=()
pending=()
failed=()

listed() {
  grep -q "^$1[[:space:]]" "$pending_list" 2>/dev/null
}

# A listed key covers its whole step, so a step whose miss may be listed must
# run one check alone: a second target behind the same key would pass as
# pending whatever it did, or not run at all once make stops.
step() {
  local key=$1
  shift
  local log=$step_logs/$key.log
  local start=$SECONDS
  "$@" >"$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed+=("$key")
    echo "PASS $key ($((SECONDS - start)) s)"
  elif [ "$status" -eq 75 ]; then
    pending+=("$key")
    echo "PENDING $key ($((SECONDS - start)) s): open items all on $pending_list:"
    grep -i "pending" "$log" | head -5 | sed 's/^/    /'
  elif listed "$key"; then
    pending+=("$key")
    echo "PENDING $key ($((SECONDS - start)) s): $(grep "^$key[[:space:]]" "$pending_list" | cut -c1-120)"
  else
    failed+=("$key")
    echo "FAIL $key ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

step_summary() {
  echo "${#passed[@]} passed, ${#pending[@]} pending, ${#failed[@]} failed"
  if [ "${#pending[@]}" -gt 0 ]; then
    echo "pending: ${pending[*]}"
  fi
  if [ "${#failed[@]}" -gt 0 ]; then
    echo "failed: ${failed[*]}"
    return 1
  fi
}
