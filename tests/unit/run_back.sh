#!/bin/bash
# Run the output side unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD:-$root/build/rtl_top/back_tb}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}

sources=(
  "$rtl/ctp_pkg.sv"
  "$rtl/ctp_clock_gate.sv"
  "$rtl/ctp_cell_mask.sv"
  "$rtl/ctp_cell_map.sv"
  "$rtl/ctp_cluster_net.sv"
  "$rtl/ctp_summary.sv"
  "$rtl/ctp_out_fifo.sv"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$root/tests/unit/ctp_back_tb.sv"
)

echo "building in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module ctp_back_tb --Mdir "$build" -o ctp_back_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "running with seed $seed"
"$build/ctp_back_tb" +verilator+seed+"$seed" | tee "$build/run.log"
grep -q "^PASS ctp_back_tb" "$build/run.log"
