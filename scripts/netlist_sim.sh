#!/usr/bin/env bash
# Testbench runs on the netlists in four states

set -euo pipefail

usage() {
  echo "usage: netlist_sim.sh --top-netlist FILE --tile-netlist FILE --build DIR [--seed N] [TEST...]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
top_netlist=""
tile_netlist=""
build=""
seed=1
while [[ $# -gt 0 ]]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --*) usage ;;
    *) break ;;
  esac
done
[[ -n $top_netlist && -n $tile_netlist && -n $build ]] || usage
tests=(workload config errors backpressure bins cluster reset align thresholds runstop midconfig mask veto)
if [[ $# -gt 0 ]]; then
  tests=("$@")
fi
period=6.0

# The simulator comes from the make include
if [[ -z ${SIM_RUN:-} ]]; then
  echo "netlist_sim: SIM_RUN is not set; run through make" >&2
  exit 1
fi
cells=${CELL_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog}
srams=${SRAM_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}

# Take the package, model and bench from a patched copy of the sources if BENCH_SOURCES names one
sources=${BENCH_SOURCES:-$root}
if [[ -n ${BENCH_SOURCES:-} ]]; then
  for file in rtl/ctp_pkg.sv model/ctp_model_pkg.sv tb/ctp_tb.sv; do
    [[ -f $sources/$file ]] || { echo "netlist_sim: missing $sources/$file" >&2; exit 1; }
  done
  echo "netlist_sim: package, model and bench from $sources"
fi

# List the netlists, the kit's cell and SRAM models and the bench
for file in "$top_netlist" "$tile_netlist"; do
  [[ -f $file ]] || { echo "netlist_sim: missing netlist $file" >&2; exit 1; }
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
defines=()
for define in ${RTL_DEFINES:-}; do
  defines+=("+define+$define")
done
printf '%s\n' \
  "${defines[@]}" \
  "$(readlink -f "$top_netlist")" \
  "$(readlink -f "$tile_netlist")" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  "$sources/rtl/ctp_pkg.sv" \
  "$sources/model/ctp_model_pkg.sv" \
  "$sources/tb/ctp_tb.sv" > "$build/sources.f"
echo "netlist_sim: top $top_netlist"
echo "netlist_sim: tile $tile_netlist"

# Run each test with timing checks off, since the cells have no delays
results=()
failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  echo "running test=$test seed=$seed"
  start=$SECONDS
  status=0
  (cd "$build" && $SIM_RUN +nospecify -f "$build/sources.f" --top ctp_tb \
    "+test=$test" "+seed=$seed" "+period_ns=$period") > "$log" 2>&1 || status=$?
  verdict=FAIL
  if [[ $status -eq 0 ]] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  fi
  grep -E "^(FIGURE|CHECK FAIL|BENCH ERROR)" "$log" | head -8 || true
  [[ $verdict == PASS ]] || failed=1
  results+=("$(printf '%-16s %5d s  %s' "$test" $((SECONDS - start)) "$verdict")")
done

echo
echo "netlist_sim: summary (logs in $build)"
printf '%s\n' "${results[@]}"
exit $failed
