#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
product=${PRODUCT:-full}
seed=${SEED:-1}
jobs=${JOBS:-8}
period=6.0
tests=(workload config errors backpressure bins cluster reset align thresholds runstop midconfig mask veto)
if [[ $# -gt 0 ]]; then
  tests=("$@")
fi

# Take the product's top and RTL defines from the make include of the products
# A patched copy of the sources has no flow/, so PRODUCT_MK can name the checkout's.
source "$root/scripts/bench_sources.sh"
product_mk=${PRODUCT_MK:-$root/flow/product.mk}
if [[ ! -f $product_mk ]]; then
  echo "run.sh: FAIL, $product_mk does not exist (set PRODUCT_MK)"
  exit 1
fi
product_settings "$product_mk" "$product"
product_top=$top
define_options=()
for define in "${defines[@]}"; do
  define_options+=("+define+$define")
done
if [[ $product == full ]]; then
  build=${BUILD_DIR:-$root/build/tb}
else
  build=${BUILD_DIR:-$root/build/tb_$product}
fi
echo "testbench of $product_top (PRODUCT=$product${defines[*]:+, defines ${defines[*]}}) at seed $seed in $build"

# Collect the sources in compile order
bench_sources "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)
printf '%s\n' +define+FUNCTIONAL "${define_options[@]}" "${sources[@]}" > "$build/sources.f"

# Build one variant of the bench with Verilator
build_bench() {
  local name=$1
  shift
  echo "building $name in $build/$name"
  local start=$SECONDS
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps +define+FUNCTIONAL "$@" --top-module ctp_tb \
    --Mdir "$build/$name" -o ctp_tb "${sources[@]}" > "$build/$name.build.log" 2>&1 || {
    tail -30 "$build/$name.build.log"
    exit 1
  }
  echo "built $name in $((SECONDS - start)) s"
}

# Run one test and keep its verdict
results=()
failed=0
run_test() {
  local label=$1
  local log=$2
  shift 2
  local start
  start=$(date +%s.%N)
  echo "running $label"
  "$@" > "$log" 2>&1 || true
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local verdict=FAIL
  # the simulators append their own run reports after the bench's verdict
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  fi
  grep -E "^(FIGURE|CHECK FAIL|BENCH ERROR)" "$log" | head -8 || true
  [[ $verdict == PASS ]] || failed=1
  results+=("$(printf '%-34s %6.1f s  %s' "$label" "$seconds" "$verdict")")
}

build_bench verilator "${define_options[@]}"

# Build the two-engine derivative beside the full block, for its workload (finding R3)
if [[ $product == full ]]; then
  product_settings "$product_mk" e2
  e2_options=()
  for define in "${defines[@]}"; do
    e2_options+=("+define+$define")
  done
  build_bench e2 "${e2_options[@]}"
fi

total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  run_test "test=$test,seed=$seed" "$build/$test.log" \
    "$build/verilator/ctp_tb" "+test=$test" "+seed=$seed" "+period_ns=$period"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
if [[ $product == full ]]; then
  run_test "e2 test=workload" "$build/e2_workload.log" \
    "$build/e2/ctp_tb" +test=workload "+seed=$seed" "+period_ns=$period"
fi

# Workload and run stop in four states, and the reset test from a random start state.
# The random start takes options of the simulator's own, so it runs only where the make
# include names them.
# A patched copy of the sources has no tools/, so TOOLS_MK can name the checkout's make include.
tools_mk=${TOOLS_MK:-$root/tools/tools.mk}
if [[ -f $tools_mk ]]; then
  simulator=$(tool_variable SIM_RUN)

  # The make include names the full block's top as the part that starts at random.
  random_start=$(tool_variable SIM_RANDOM_START)
  random_start=${random_start//ctp_top/$product_top}
  mkdir -p "$build/simulator"
  for test in workload runstop; do
    run_test "simulator test=$test" "$build/simulator/$test.log" \
      bash -c "cd '$build/simulator' && $simulator -f '$build/sources.f' --top ctp_tb \
        +test=$test +seed=$seed +period_ns=$period"
  done
  if [[ -n $random_start ]]; then
    run_test "simulator test=reset random start" "$build/simulator/reset.log" \
      bash -c "cd '$build/simulator' && $simulator $random_start -f '$build/sources.f' --top ctp_tb \
        +test=reset +seed=$seed +period_ns=$period"
  else
    echo "not run: reset from a random start, because $tools_mk defines no SIM_RANDOM_START"
    results+=("$(printf '%-34s %8s  %s' "simulator test=reset random start" "-" "NOT RUN")")
  fi
else
  echo "not run: the simulator runs, because $tools_mk does not exist (set TOOLS_MK)"
  results+=("$(printf '%-34s %8s  %s' "simulator runs" "-" "NOT RUN")")
  failed=1
fi

echo
echo "summary"
printf '%s\n' "${results[@]}"
printf 'Verilator runs together: %.1f s\n' "$total"
exit $failed
