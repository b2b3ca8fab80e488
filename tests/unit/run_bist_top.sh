#!/bin/bash
# Memory BIST and SRAM pin unit test on the top
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
model=${MODEL_DIR:-$root/model}
product=${PRODUCT:-full}
suites=${SUITES:-march pins}
build=${BUILD_DIR:-$root/build/faults/top_$product}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Take the product's RTL defines from the make include of the products
source "$root/scripts/bench_sources.sh"
product_settings "${PRODUCT_MK:-$root/flow/product.mk}" "$product"
echo "BIST unit testbench of $top (PRODUCT=$product${defines[*]:+, defines ${defines[*]}}) in $build"

# List the sources, with the fault models in place of the kit's SRAM models
{
  for define in "${defines[@]}"; do
    echo "+define+$define"
  done
  echo "$rtl/ctp_pkg.sv"
  for file in "$rtl"/*.sv; do
    [[ $file == */ctp_pkg.sv ]] || echo "$file"
  done
  echo "$root/tests/unit/sram_fault_model.sv"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$model/ctp_model_pkg.sv"
  echo "$root/tests/unit/ctp_bist_top_tb.sv"
} > "$build/files.f"

# Compile the model without optimisation when FAST_BUILD=1
# That build takes about a fifth of the time and runs the march suite about
# ten times slower, which suits a single run of that suite.
compile=()
if [[ ${FAST_BUILD:-0} == 1 ]]; then
  compile=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
fi

# Build and run every suite in Verilator, unless ONLY_SIMULATOR=1 asks for the four-state runs alone
status=0
if [[ ${ONLY_SIMULATOR:-0} != 1 ]]; then
  echo "building ctp_bist_top_tb in $build/verilator"
  start=$SECONDS
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module ctp_bist_top_tb --Mdir "$build/verilator" -o ctp_bist_top_tb \
    "${compile[@]}" -f "$build/files.f" > "$build/verilator_build.log" 2>&1 || { tail -40 "$build/verilator_build.log"; exit 1; }
  echo "built in $((SECONDS - start)) s"
  for suite in $suites; do
    echo "running suite $suite in Verilator"
    "$build/verilator/ctp_bist_top_tb" +suite="$suite" > "$build/verilator_$suite.log" 2>&1 || true
    grep -E "^(CASE|CHECK FAIL|PASS|FAIL|[0-9]+ passed)" "$build/verilator_$suite.log" || true
    grep -q "^PASS ctp_bist_top_tb" "$build/verilator_$suite.log" || status=1
  done
elif [[ -z ${SIM_RUN:-} ]]; then
  echo "ERROR: ONLY_SIMULATOR=1 without SIM_RUN runs nothing"
  exit 1
fi

# Run again in the four-state simulator when the make include names one
if [[ -n ${SIM_RUN:-} ]]; then
  mkdir -p "$build/simulator"
  for suite in $suites; do
    echo "running suite $suite in the four-state simulator"
    (cd "$build/simulator" && $SIM_RUN -f "$build/files.f" --top ctp_bist_top_tb --seed 1 +suite="$suite") \
      > "$build/simulator_$suite.log" 2>&1 || true
    grep -E "^(CASE|CHECK FAIL|PASS|FAIL|[0-9]+ passed)" "$build/simulator_$suite.log" || true
    grep -q "^PASS ctp_bist_top_tb" "$build/simulator_$suite.log" || status=1
  done
fi
exit $status
