#!/usr/bin/env bash
# Base caller smoke test
set -u

cd "$(dirname "$0")/../.."
build=build/rtl_control/smoke
mkdir -p "$build"

passed=0
failed=0

# Build and run once for each accepted metric width
for width in 12 11; do
  echo "smoke: building with METRIC_WIDTH=$width"
  sources=(rtl/*.sv tb/models/*.sv tb/models/icg_cell.v tests/smoke/smoke_tb.sv)
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
      --top-module smoke_tb -GMETRIC_WIDTH=$width -Mdir "$build/obj$width" \
      "${sources[@]}" > "$build/build$width.log" 2>&1; then
    tail -n 20 "$build/build$width.log"
    echo "smoke: build failed with METRIC_WIDTH=$width"
    failed=$((failed + 1))
    continue
  fi

  echo "smoke: running with METRIC_WIDTH=$width"
  timeout 300 "$build/obj$width/Vsmoke_tb" > "$build/run$width.log" 2>&1
  status=$?
  grep '^smoke: \(at most\|burst\)' "$build/run$width.log" | head -n 8
  grep -E '^(PASS|FAIL) ' "$build/run$width.log" | sed "s/\$/ (width $width)/"
  run_passed=$(grep -c '^PASS ' "$build/run$width.log")
  run_failed=$(grep -c '^FAIL ' "$build/run$width.log")
  if [ "$status" -ne 0 ] || [ "$((run_passed + run_failed))" -eq 0 ]; then
    echo "smoke: run with METRIC_WIDTH=$width ended with status $status"
    run_failed=$((run_failed + 1))
  fi
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
