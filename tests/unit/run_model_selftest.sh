#!/usr/bin/env bash
# Reference model self-test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/model}
sources=("$root/rtl/ctp_pkg.sv" "$root/model/ctp_model_pkg.sv" "$root/tests/unit/ctp_model_selftest.sv")
mkdir -p "$build"

# Build and run one engine count with Verilator
run_verilator() {
  local engines=$1
  local folder=$build/verilator_$engines
  echo "model self-test: building with Verilator at $engines engines per tile"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+CTP_ENGINES_PER_TILE="$engines" --top-module ctp_model_selftest \
    -Mdir "$folder" "${sources[@]}" > "$folder.log" 2>&1 || { tail -20 "$folder.log"; exit 1; }
  echo "model self-test: running at $engines engines per tile"
  "$folder/Vctp_model_selftest" | tee "$folder.run.log"
  grep -q "MODEL SELFTEST PASS" "$folder.run.log"
}

run_verilator 4
run_verilator 2

# Run in the project simulator when asked
if [[ "${1:-}" == "--simulator" ]]; then
  simulator=$(make -s -f "$root/tools/tools.mk" --eval 'print-sim: ; @echo $(SIM_RUN)' print-sim)
  echo "model self-test: running in the simulator ($simulator)"
  (cd "$build" && $simulator "${sources[@]}" --top-module ctp_model_selftest) | tee "$build/simulator.run.log"
  grep -q "MODEL SELFTEST PASS" "$build/simulator.run.log"
fi
echo "model self-test: all passed"
