#!/usr/bin/env bash
# Checks seen failing on bad inputs
set -u
cd "$(dirname "$0")/../.."

placed_db=${CHECKS_PLACED_DB:-build/flow/4_place.odb}
floorplan_db=${CHECKS_FLOORPLAN_DB:-build/flow/2_floorplan.odb}
tree_db=${CHECKS_TREE_DB:-build/flow/5_cts.odb}
chains=${CHECKS_CHAINS:-build/flow/scan_chains.txt}
views=${CHECKS_VIEWS:-build/flow/views}
power_db=${POWER_DB:-build/flow/final.odb}
power_spef=${POWER_SPEF:-build/flow/6_final.spef}
power_dir=${POWER_DIR:-build/flow/power}
bad=build/checks/tests
mkdir -p "$bad"

passed=0
failed=0
start=$(date +%s)

# Make a bad input, run a check on it and require exit 1 with the named item failed
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$bad/$name.log
  echo "tests: $name ($(( $(date +%s) - start )) s)"
  "$@" > "$log" 2>&1
  local status=$?
  local last
  last=$(tail -n 1 "$log")
  if [ $status -eq 1 ] && grep -qE "$pattern" "$log" && [[ $last =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
    grep -E "$pattern" "$log" | head -n 1 | sed 's/^/  /'
    echo "PASS $name"
    passed=$((passed + 1))
  else
    tail -n 5 "$log" | sed 's/^/  /'
    echo "FAIL $name: status $status, no line matching '$pattern', see $log"
    failed=$((failed + 1))
  fi
}

# Count a step that makes a bad input
make_input() {
  local name=$1
  shift
  echo "tests: making $name"
  if ! "$@"; then
    echo "FAIL $name: the bad input could not be made"
    failed=$((failed + 1))
    return 1
  fi
}

# Reset: the egress valid register left without reset
if make_input "RTL without a reset" python3 tests/checks/make_bad_inputs.py no-reset rtl "$bad/rtl_no_reset"; then
  expect_failure reset_x_no_reset "^reset_x: FAIL call_valid:" \
    python3 checks/reset_x.py --rtl-dir "$bad/rtl_no_reset" --build "$bad/reset_x"
fi

# Threshold voltages: every third LVT cell swapped for SLVT
if make_input "SLVT database" python3 tests/checks/make_bad_inputs.py slvt "$placed_db" "$bad/slvt_swapped.odb"; then
  expect_failure vt_share_slvt "^vt_share: FAIL SLVT share:" \
    python3 checks/vt_share.py "$bad/slvt_swapped.odb" --build "$bad/vt_share"
fi

# Outline: the core cut to three quarters of its width
if make_input "narrow floorplan" python3 tests/checks/make_bad_inputs.py narrow-core "$floorplan_db" "$bad/narrow_core.odb"; then
  expect_failure utilization_narrow_core "^utilization: FAIL core aspect:" \
    python3 checks/utilization.py "$bad/narrow_core.odb" --build "$bad/utilization"
fi

# Clock: one metric register behind six extra buffers
if make_input "late metric register" python3 tests/checks/make_bad_inputs.py late-clock "$tree_db" "$bad/late_clock.odb"; then
  expect_failure clock_skew_late_register \
    "^clock_skew: FAIL ACS metric skew at SS: .*latest u_acs_array/g_state\[5\]\.u_unit/metric\[0\]" \
    python3 checks/clock_skew.py "$bad/late_clock.odb" --build "$bad/clock_skew"
fi

# Clock: the FF loop budget set just below the spread that the tree measures
tree_spef=()
if [ -n "${CHECKS_TREE_SPEF:-}" ]; then
  tree_spef=(--spef "$CHECKS_TREE_SPEF")
fi
echo "tests: measuring the loop skew of $tree_db"
python3 checks/clock_skew.py "$tree_db" "${tree_spef[@]}" --build "$bad/clock_skew_measured" \
  > "$bad/clock_skew_measured.log" 2>&1
measured=$(sed -nE 's/^clock_skew: (PASS|FAIL) ACS metric skew at FF: ([0-9]+\.[0-9]) ps over .*/\2/p' \
  "$bad/clock_skew_measured.log")
if [ -n "$measured" ]; then
  tight=$(awk -v spread="$measured" 'BEGIN { printf "%.1f", spread - 0.1 }')
  echo "tests: FF loop skew $measured ps, budget set to $tight ps"
  expect_failure clock_skew_tight_ff_budget "^clock_skew: FAIL ACS metric skew at FF:" \
    python3 checks/clock_skew.py "$tree_db" "${tree_spef[@]}" --loop-budget "FF=$tight" --build "$bad/clock_skew_tight"
else
  tail -n 5 "$bad/clock_skew_measured.log" | sed 's/^/  /'
  echo "FAIL clock_skew_tight_ff_budget: no FF loop skew in $bad/clock_skew_measured.log"
  failed=$((failed + 1))
fi

# Scan: the middle flop of chain 3 with its scan input tied low
netlist_made=0
if make_input "placed netlist" env CHECK_DB="$placed_db" CHECK_NETLIST="$bad/placed.v" \
    openroad -no_init -threads 4 -exit checks/write_netlist.tcl > "$bad/write_netlist.log" 2>&1; then
  netlist_made=1
fi
if [ $netlist_made -eq 1 ] && make_input "broken chain" python3 tests/checks/make_bad_inputs.py broken-chain \
    "$bad/placed.v" "$bad/broken_chain.v" --chains "$chains"; then
  expect_failure scan_shift_broken_chain "^scan_shift: FAIL chain 3:" \
    python3 checks/scan_shift.py --netlist "$bad/broken_chain.v" --chains "$chains" --build "$bad/scan_shift"
fi

# Power: the idle window given the load window's activity. The load activity
# comes from the power reports, which are made first when it is missing.
if [ ! -f "$power_dir/load.vcd" ]; then
  echo "tests: $power_dir/load.vcd is missing, making the power reports for it"
  python3 checks/power.py "$power_db" --spef "$power_spef" --out "$power_dir" > "$bad/power_good.log" 2>&1
fi
if make_input "idle activity equal to load" python3 tests/checks/make_bad_inputs.py idle-as-load \
    "$power_dir/load.vcd" "$bad/idle_as_load.vcd"; then
  expect_failure idle_power_idle_as_load "^idle_power: FAIL idle ratio at TT:" \
    python3 checks/idle_power.py "$power_db" --spef "$power_spef" --load-vcd "$power_dir/load.vcd" \
    --idle-vcd "$bad/idle_as_load.vcd" --build "$bad/idle_power"
fi

# Views: call_ready left out of the LEF and the late SS Liberty. These tests
# need the views of a whole run, which CI does not build.
if make_input "views without a port" python3 tests/checks/make_bad_inputs.py views-no-port \
    "$views" "$bad/views_no_port"; then
  expect_failure views_check_no_port "^views_check: FAIL LEF pins: .*missing call_ready" \
    python3 checks/views_check.py "$bad/views_no_port" --corners none --build "$bad/views_check"
fi

# Views: one pin of the pin plan moved by a slot
pin_plan=${CHECKS_PIN_PLAN:-flow/pins.csv}
if make_input "moved pin plan" python3 tests/checks/make_bad_inputs.py moved-pin "$pin_plan" "$bad/pins_moved.csv"; then
  expect_failure views_check_moved_pin "^views_check: FAIL LEF pins on the pin plan: .*rec_valid" \
    python3 checks/views_check.py "$views" --pin-plan "$bad/pins_moved.csv" --corners none --build "$bad/views_check_moved_pin"
fi

# Views: one clock-to-output arc of the late SS Liberty 20 ps too fast
if make_input "views with a fast arc" python3 tests/checks/make_bad_inputs.py views-fast-arc \
    "$views" "$bad/views_fast_arc"; then
  expect_failure views_check_fast_arc "^views_check: FAIL views against flat timing at SS: .*call_data\[18\] setup" \
    python3 checks/views_check.py "$bad/views_fast_arc" --pin-plan "$pin_plan" --corners SS --build "$bad/views_check_fast_arc"
fi

# Views: one scan output's clock-to-output arc of the late SS shift Liberty 20 ps too fast
if make_input "shift views with a fast arc" python3 tests/checks/make_bad_inputs.py views-fast-shift-arc \
    "$views" "$bad/views_fast_shift_arc"; then
  expect_failure views_check_fast_shift_arc "^views_check: FAIL shift views against flat timing at SS: .*scan_out\[5\] setup" \
    python3 checks/views_check.py "$bad/views_fast_shift_arc" --pin-plan "$pin_plan" --corners SS --build "$bad/views_check_fast_shift_arc"
fi

# Views: the func SDC of SS delivered as that of FF
if make_input "views with a swapped SDC" python3 tests/checks/make_bad_inputs.py views-swapped-sdc \
    "$views" "$bad/views_swapped_sdc"; then
  expect_failure views_check_swapped_sdc "^views_check: FAIL SDC func FF against sign-off:" \
    python3 checks/views_check.py "$bad/views_swapped_sdc" --pin-plan "$pin_plan" --corners FF --build "$bad/views_check_swapped_sdc"
fi

echo "tests: finished in $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
