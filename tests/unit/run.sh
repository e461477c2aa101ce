#!/bin/bash
# Unit benches of the datapath modules
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/rtl_datapath/unit}
jobs=${UNIT_JOBS:-4}
passed=0
failed=0
failures=""

mkdir -p "$build"
cd "$root"

# Run one bench on one simulator: NAME SIMULATOR TOP PARAMETERS PLUSARGS FILES...
run_bench() {
  local name=$1 simulator=$2 top=$3 parameters=$4 plusargs=$5
  shift 5
  local work=$build/$name-$simulator
  local log=$work.log
  local status=0
  local compile_parameters=""
  rm -rf "$work"
  mkdir -p "$work"
  echo "running $name on $simulator"
  if [ "$simulator" = icarus ]; then
    for parameter in $parameters; do
      compile_parameters="$compile_parameters -P$top.$parameter"
    done
    iverilog -g2012 -o "$work/bench.vvp" -s "$top" $compile_parameters "$@" > "$log" 2>&1 \
      && vvp -n "$work/bench.vvp" $plusargs >> "$log" 2>&1 || status=1
  else
    for parameter in $parameters; do
      compile_parameters="$compile_parameters -G$parameter"
    done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 -j "$jobs" --top-module "$top" \
      -Mdir "$work" -o bench $compile_parameters "$@" > "$log" 2>&1 \
      && "$work/bench" $plusargs >> "$log" 2>&1 || status=1
  fi
  if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^FAIL\|^ERROR" "$log"; then
    passed=$((passed + 1))
    echo "  passed: $(grep '^PASS' "$log")"
  else
    failed=$((failed + 1))
    failures="$failures $name-$simulator"
    echo "  FAILED, see $log"
    grep "^ERROR\|^FAIL\|rror" "$log" | head -5 | sed 's/^/    /'
  fi
}

rtl=rtl
models=tb/models
unit=tests/unit

for simulator in verilator icarus; do
  run_bench acs_array_w12 $simulator acs_array_tb "METRIC_WIDTH=12" "" \
    $unit/acs_array_tb.sv $rtl/bc_acs_array.sv $rtl/bc_acs_unit.sv $rtl/bc_penalty_bank.sv
  run_bench acs_array_w11 $simulator acs_array_tb "METRIC_WIDTH=11" "" \
    $unit/acs_array_tb.sv $rtl/bc_acs_array.sv $rtl/bc_acs_unit.sv $rtl/bc_penalty_bank.sv
  run_bench branch_metric $simulator branch_metric_tb "" "" \
    $unit/branch_metric_tb.sv $rtl/bc_branch_metric.sv
  run_bench min_search_w12 $simulator min_search_tb "METRIC_WIDTH=12" "" \
    $unit/min_search_tb.sv $rtl/bc_min_search.sv
  run_bench min_search_w11 $simulator min_search_tb "METRIC_WIDTH=11" "" \
    $unit/min_search_tb.sv $rtl/bc_min_search.sv
  if [ $simulator = icarus ]; then
    sram_plusargs=+four_state
  else
    sram_plusargs=""
  fi
  run_bench sram $simulator sram_tb "" "$sram_plusargs" \
    $unit/sram_tb.sv $rtl/bc_sram_256x32.sv $rtl/bc_sram_64x256.sv $rtl/bc_sram_256x128.sv \
    $models/fakeram7_256x32.sv $models/fakeram7_64x256.sv $models/fakeram_256x128.sv
  run_bench clock_gate $simulator clock_gate_tb "" "" \
    $unit/clock_gate_tb.sv $rtl/bc_clock_gate.sv $models/icg_cell.v
done

if [ $failed -ne 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
