#!/bin/bash
# SRAM fault model check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/faults/model}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
build=$(cd "$build" && pwd)

# List the sources
cat > "$build/files.f" <<LIST
$root/tests/unit/sram_fault_model.sv
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$root/tests/unit/ctp_bist_model_tb.sv
LIST

# Build and run in Verilator
echo "building ctp_bist_model_tb in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ctp_bist_model_tb --Mdir "$build/verilator" -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { tail -n 40 "$build/build.log"; exit 1; }
echo "running ctp_bist_model_tb"
"$build/verilator/Vctp_bist_model_tb" | tee "$build/verilator.log"
grep -q "^PASS ctp_bist_model_tb" "$build/verilator.log"

# Run again in the four-state simulator when the make include names one
if [[ -n ${SIM_RUN:-} ]]; then
  echo "running ctp_bist_model_tb in the four-state simulator"
  mkdir -p "$build/simulator"
  (cd "$build/simulator" && $SIM_RUN -f "$build/files.f" --top ctp_bist_model_tb --seed 1) \
    | tee "$build/simulator.log"
  grep -q "^PASS ctp_bist_model_tb" "$build/simulator.log"
fi
