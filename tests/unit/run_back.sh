#!/bin/bash
# Output side unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
engines=${ENGINES:-4}
build=${BUILD:-$root/build/rtl_top/back_tb}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# List the sources
cat > "$build/files_e$engines.f" <<LIST
+define+CTP_ENGINES_PER_TILE=$engines
$rtl/ctp_pkg.sv
$rtl/ctp_clock_gate.sv
$rtl/ctp_cell_mask.sv
$rtl/ctp_cell_map.sv
$rtl/ctp_cluster_net.sv
$rtl/ctp_summary.sv
$rtl/ctp_out_fifo.sv
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$root/tests/unit/ctp_back_tb.sv
LIST

# Build and run in Verilator, unless ONLY_SIMULATOR=1 asks for the four-state run alone
if [[ ${ONLY_SIMULATOR:-0} != 1 ]]; then
  echo "building ctp_back_tb at $engines engines per tile in $build"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module ctp_back_tb --Mdir "$build/verilator_e$engines" -o ctp_back_tb \
    -f "$build/files_e$engines.f" > "$build/build_e$engines.log" 2>&1 || { tail -40 "$build/build_e$engines.log"; exit 1; }
  echo "running ctp_back_tb with seed $seed"
  "$build/verilator_e$engines/ctp_back_tb" +verilator+seed+"$seed" | tee "$build/verilator_e$engines.log"
  grep -q "^PASS ctp_back_tb" "$build/verilator_e$engines.log"
elif [[ -z ${SIM_RUN:-} ]]; then
  echo "ERROR: ONLY_SIMULATOR=1 without SIM_RUN runs nothing"
  exit 1
fi

# Run again in the four-state simulator when the make include names one
if [[ -n ${SIM_RUN:-} ]]; then
  echo "running ctp_back_tb in the four-state simulator"
  mkdir -p "$build/simulator_e$engines"
  (cd "$build/simulator_e$engines" && $SIM_RUN -f "$build/files_e$engines.f" --top ctp_back_tb --seed "$seed") \
    | tee "$build/simulator_e$engines.log"
  grep -q "^PASS ctp_back_tb" "$build/simulator_e$engines.log"
fi
