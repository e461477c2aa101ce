#!/usr/bin/env bash
# Base caller bench runner
set -u

cd "$(dirname "$0")/.."
build=build/bench
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=basic"
  "+test=errors"
  "+test=config +seed=3"
  "+test=match"
  "+test=spread"
  "+test=stalls +seed=5"
  "+test=bursts +seed=9"
  "+test=penalties +seed=4"
  "+test=reset +seed=7"
  "+test=random1 +seed=1"
  "+test=random2 +seed=2"
)

# Pick one run by test name
if [ $# -gt 0 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    if [ "${run%% *}" = "+test=$1" ]; then
      chosen+=("$run")
    fi
  done
  if [ ${#chosen[@]} -eq 0 ]; then
    echo "no run named $1"
    exit 1
  fi
  runs=("${chosen[@]}")
fi

# Collect the design, the macro and clock-gate models and the bench
sources=(rtl/*.sv tb/models/*.sv tb/models/icg_cell.v tb/basecaller_tb.sv)

# Build with Verilator
echo "building the bench from ${#sources[@]} files"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
    --top-module basecaller_tb -Mdir "$build/obj" "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each case
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  echo "running $name"
  start=$(date +%s%N)
  read -r -a plusargs <<< "$run"
  timeout 120 "$build/obj/Vbasecaller_tb" "${plusargs[@]}" +period_ns=1.111 > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%02d' $((milliseconds / 1000)) $((milliseconds % 1000 / 10)))
  grep '^FIGURE' "$log" | sed 's/^/  /'

  # Judge by the last line the bench printed
  last=$(grep -v '^- ' "$log" | tail -n 1)
  failure=$(grep -m 1 'BENCH FAIL' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$failure" ]; then
    printf 'PASS %s (%s s)\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    if [ -z "$failure" ]; then
      failure="exit status $status, last line: $last"
    fi
    printf 'FAIL %s (%s s): %s\n' "$name" "$seconds" "$failure"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
