#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
seed=${SEED:-1}
jobs=${JOBS:-8}
period=6.666
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tests=(workload config errors backpressure bins cluster reset align thresholds runstop midconfig)
if [[ $# -gt 0 ]]; then
  tests=("$@")
fi

# Collect the sources in compile order
sources=("$root/rtl/ctp_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [[ $file == */ctp_pkg.sv ]] || sources+=("$file")
done
sources+=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$root/model/ctp_model_pkg.sv"
  "$root/tb/ctp_tb.sv"
)
mkdir -p "$build"
printf '%s\n' +define+FUNCTIONAL "${sources[@]}" > "$build/sources.f"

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

build_bench verilator
build_bench two_engines +define+CTP_ENGINES_PER_TILE=2

total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  run_test "test=$test,seed=$seed" "$build/$test.log" \
    "$build/verilator/ctp_tb" "+test=$test" "+seed=$seed" "+period_ns=$period"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
run_test "two_engines test=workload" "$build/two_engines_workload.log" \
  "$build/two_engines/ctp_tb" +test=workload "+seed=$seed" "+period_ns=$period"

# Workload and run stop in four states, and the reset test from a random start state.
# The random start takes options of the simulator's own, so it runs only where the make
# include names them.
tool_variable() {
  make -s -f "$root/tools/tools.mk" --eval "print-variable: ; @echo \$($1)" print-variable
}
simulator=$(tool_variable SIM_RUN)
random_start=$(tool_variable SIM_RANDOM_START)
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
  echo "not run: reset from a random start, because tools/tools.mk defines no SIM_RANDOM_START"
  results+=("$(printf '%-34s %8s  %s' "simulator test=reset random start" "-" "NOT RUN")")
fi

echo
echo "summary"
printf '%s\n' "${results[@]}"
printf 'Verilator runs together: %.1f s\n' "$total"
exit $failed
