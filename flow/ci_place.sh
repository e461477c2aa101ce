#!/usr/bin/env bash
# Flow through global placement for CI
set -uo pipefail
cd "$(dirname "$0")/.."

start=$(date +%s)
elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# Run synthesis, floorplan, power grid, scan swap, global placement and stitch
echo "ci_place: stages through global placement, 8 threads"
if ! make --no-print-directory -f flow/flow.mk place-global; then
  echo "ci_place: FAILED in the flow after $(elapsed)"
  exit 1
fi
echo "ci_place: placed in $(elapsed)"

# Check constraints, macros, supplies, floorplan and scan on the placed database
status=0
if ! make --no-print-directory -f flow/flow.mk place-check FLOW_CHECK_DB=build/flow/4_1_global.odb; then
  status=1
fi

echo "ci_place: summary"
grep -h "^check_place: \(PASS\|FAIL\|note\)" build/flow/logs/check_place_func.log build/flow/logs/check_place_shift.log
if [ $status -ne 0 ]; then
  echo "ci_place: FAILED after $(elapsed)"
  exit 1
fi
echo "ci_place: passed in $(elapsed)"
