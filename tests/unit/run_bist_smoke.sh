#!/usr/bin/env bash
# Memory BIST smoke test of the top level
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
ENGINES=${ENGINES:-4}
BUILD=${BUILD:-$ROOT/build/rtl/bist_smoke}/e$ENGINES
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)

# At two engines the levels are the derivative's, under their own names
DEFINES=(-DFUNCTIONAL -DCTP_ENGINES_PER_TILE="$ENGINES")
if [[ $ENGINES == 2 ]]; then
  DEFINES+=(-DCTP_E2)
fi

# List the sources, package first
{
  echo "$RTL/ctp_pkg.sv"
  ls "$RTL"/*.sv | grep -v '/ctp_pkg.sv$'
  echo "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$CELLS/sg13g2_stdcell.v"
  echo "$CELLS/sg13g2_udp.v"
  echo "$ROOT/tests/unit/ctp_bist_smoke_tb.sv"
} > "$BUILD/files.f"

# Build and run in Verilator, unless ONLY_SIMULATOR=1 asks for the four-state run alone
if [[ ${ONLY_SIMULATOR:-0} != 1 ]]; then
  echo "build: smoke bench at $ENGINES engines per tile"
  verilator --binary --timing --assert -j 4 "${DEFINES[@]}" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module ctp_bist_smoke_tb --Mdir "$BUILD/obj" -o bench -f "$BUILD/files.f" > "$BUILD/build.log" 2>&1 \
    || { tail -40 "$BUILD/build.log"; exit 1; }
  echo "run: smoke bench"
  "$BUILD/obj/bench" | tee "$BUILD/verilator.log"
  grep -q "^PASS bist smoke" "$BUILD/verilator.log"
elif [[ -z ${SIM_RUN:-} ]]; then
  echo "ERROR: ONLY_SIMULATOR=1 without SIM_RUN runs nothing"
  exit 1
fi

# Run again in the four-state simulator when the make include names one
if [[ -n ${SIM_RUN:-} ]]; then
  echo "run: smoke bench in the four-state simulator"
  printf '+define+%s\n' "${DEFINES[@]#-D}" > "$BUILD/simulator.f"
  cat "$BUILD/files.f" >> "$BUILD/simulator.f"
  mkdir -p "$BUILD/simulator"
  (cd "$BUILD/simulator" && $SIM_RUN --timescale 1ns/1ps -f "$BUILD/simulator.f" --top ctp_bist_smoke_tb) \
    | tee "$BUILD/simulator.log"
  grep -q "^PASS bist smoke" "$BUILD/simulator.log"
fi
