#!/usr/bin/env bash
# Base caller smoke test
set -u

cd "$(dirname "$0")/../.."
build=build/rtl_control/smoke
mkdir -p "$build"

passed=0
failed=0

# Build one bench for one metric width and run it
run_bench() {
  local top=$1 prefix=$2 width=$3 summary=$4 shown=$5
  local name=${top%_tb}
  local log="$build/${prefix}run$width.log"

  echo "$name: building with METRIC_WIDTH=$width"
  local sources=(rtl/*.sv tb/models/*.sv tb/models/icg_cell.v "tests/smoke/$top.sv")
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
      --top-module "$top" -GMETRIC_WIDTH=$width -Mdir "$build/${prefix}obj$width" \
      "${sources[@]}" > "$build/${prefix}build$width.log" 2>&1; then
    tail -n 20 "$build/${prefix}build$width.log"
    echo "$name: build failed with METRIC_WIDTH=$width"
    failed=$((failed + 1))
    return
  fi

  echo "$name: running with METRIC_WIDTH=$width"
  local start=$SECONDS
  timeout 300 "$build/${prefix}obj$width/V$top" > "$log" 2>&1
  local status=$?
  grep "^$name: \($summary\)" "$log" | head -n "$shown"
  grep -E '^(PASS|FAIL) ' "$log" | sed "s/\$/ (width $width)/"
  local run_passed run_failed
  run_passed=$(grep -c '^PASS ' "$log")
  run_failed=$(grep -c '^FAIL ' "$log")
  if [ "$status" -ne 0 ] || [ "$((run_passed + run_failed))" -eq 0 ]; then
    echo "$name: run with METRIC_WIDTH=$width ended with status $status"
    run_failed=$((run_failed + 1))
  fi
  echo "$name: run with METRIC_WIDTH=$width took $((SECONDS - start)) s"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
}

# Run the smoke bench for each accepted metric width
for width in 12 11; do
  run_bench smoke_tb "" "$width" 'at most\|burst' 8
done

# Time the responses behind a stream of calls
for width in 12 11; do
  run_bench response_wait_tb response_ "$width" '.* worst\|.* still waits\|.* read [0-9]* (' 60
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
