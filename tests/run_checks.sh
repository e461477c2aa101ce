#!/usr/bin/env bash
# Checks of a landing
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
start=$(date +%s)

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "check: $name ($(( $(date +%s) - start )) s)"
  if "$@"; then
    passed=$((passed + 1))
    echo "check: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "check: $name FAILED"
  fi
}

# Require a SIGNOFF verdict line of PARTIAL or better in a log
verdict() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/check
step "lock" signoff lock
step "model tests" make --no-print-directory model-test
step "pin plan equals its generator" bash -c \
  "python3 flow/pin_plan.py --out build/check/pins.csv && diff flow/pins.csv build/check/pins.csv"
step "cases equal their generator" make --no-print-directory cases-check
step "function sign-off" verdict build/check/function.log make --no-print-directory signoff-ci
step "smoke benches" make --no-print-directory smoke
step "flow through placement" flow/ci_place.sh
step "early sign-off of the placed database" verdict build/check/early.log \
  signoff run signoff/basecaller.toml --early build/flow/4_1_global.odb -j 8
step "floorplan check fails on bad inputs" python3 tests/flow/test_check_floorplan.py

echo "check: finished in $(( $(date +%s) - start )) s"
for name in "${failures[@]}"; do
  echo "check: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
