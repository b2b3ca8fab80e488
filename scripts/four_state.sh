#!/usr/bin/env bash
# Four-state run of the top netlist with run held clear, then set and cleared

set -euo pipefail

usage() {
  echo "usage: four_state.sh --top-netlist FILE --tile-netlist FILE --build DIR" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
top_netlist=""
tile_netlist=""
build=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ -n $top_netlist && -n $tile_netlist && -n $build ]] || usage

# The runstop test holds run clear for frames 0 to 3 with zero thresholds, so an
# unwritten bank would raise every pair flag, then fits frame 4 alone. Every
# register starts unknown, and the bench fails on an unknown fit_valid or
# sum_valid after reset, on unknown data while either is high, and on any
# summary other than that of frame 4.
echo "four_state: run held clear for 4 frames, then set for one frame"
status=0
"$root/scripts/netlist_sim.sh" --top-netlist "$top_netlist" --tile-netlist "$tile_netlist" \
  --build "$build" runstop || status=$?
log=$build/runstop.log

# Show what the bench saw
grep -E "^(test runstop|CHECK FAIL)" "$log" | head -12 || true
if [[ $status -ne 0 ]]; then
  echo "four_state: FAIL (log $log)"
  exit 1
fi
if ! grep -q "^test runstop: .* 1 summaries" "$log"; then
  echo "four_state: FAIL, the run did not end with exactly one summary (log $log)"
  exit 1
fi
echo "four_state: PASS, no unknown control output after reset and one summary, from the fitted frame"
