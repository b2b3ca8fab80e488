#!/usr/bin/env bash
# Fit tile unit test
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/rtl_tile/unit}
ENGINES=${ENGINES:-4}
SEED=${SEED:-1}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)

# At two engines the tile is the derivative's, under its own name
TILE=ctp_tile
DEFINES=(-DFUNCTIONAL -DCTP_ENGINES_PER_TILE="$ENGINES")
if [[ $ENGINES == 2 ]]; then
  TILE=ctp_e2_tile
  DEFINES+=(-DCTP_E2)
fi

# Waive the kit models' own style warnings, the shared package's constants and the derivative's
# tile name in ctp_tile.sv
cat > "$BUILD/waivers.vlt" <<'VLT'
`verilator_config
lint_off -rule DECLFILENAME -file "*/ctp_tile.sv" -match "*ctp_e2_tile*"
lint_off -rule DECLFILENAME -file "*/libs.ref/*"
lint_off -rule BLKSEQ -file "*/libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/*"
lint_off -rule UNDRIVEN -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -rule UNUSEDPARAM -file "*ctp_pkg.sv"
VLT

# List the sources
cat > "$BUILD/files.f" <<LIST
$RTL/ctp_pkg.sv
$RTL/ctp_clock_gate.sv
$RTL/ctp_sram_coef.sv
$RTL/ctp_sram_bist.sv
$RTL/ctp_window_buffer.sv
$RTL/ctp_multiplier.sv
$RTL/ctp_dot_product.sv
$RTL/ctp_bin_decision.sv
$RTL/ctp_time_divider.sv
$RTL/ctp_fit_control.sv
$RTL/ctp_fit_result.sv
$RTL/ctp_fit_engine.sv
$RTL/ctp_tile.sv
$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$CELLS/sg13g2_stdcell.v
$CELLS/sg13g2_udp.v
LIST

# Lint the tile
echo "lint: $TILE at $ENGINES engines"
verilator --lint-only -Wall "${DEFINES[@]}" \
  --timescale 1ns/1ps --top-module "$TILE" "$BUILD/waivers.vlt" -f "$BUILD/files.f"

# Build and run the bench in Verilator, unless ONLY_SIMULATOR=1 asks for the four-state run alone
if [[ ${ONLY_SIMULATOR:-0} != 1 ]]; then
  echo "build: bench at $ENGINES engines"
  verilator --binary --timing "${DEFINES[@]}" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ctp_fit_engine_tb --Mdir "$BUILD/obj_$ENGINES" -o bench \
    "$BUILD/waivers.vlt" -f "$BUILD/files.f" "$ROOT/tests/unit/ctp_fit_engine_tb.sv" > "$BUILD/build_$ENGINES.log"

  echo "run: seed $SEED"
  "$BUILD/obj_$ENGINES/bench" +seed="$SEED" "$@" | tee "$BUILD/run_$ENGINES.log"
  grep -q "^PASS tile bench" "$BUILD/run_$ENGINES.log"
elif [[ -z ${SIM_RUN:-} ]]; then
  echo "ERROR: ONLY_SIMULATOR=1 without SIM_RUN runs nothing"
  exit 1
fi

# Run again in the four-state simulator when the make include names one
if [[ -n ${SIM_RUN:-} ]]; then
  echo "run: seed $SEED in the four-state simulator"
  printf '+define+%s\n' "${DEFINES[@]#-D}" > "$BUILD/simulator_$ENGINES.f"
  cat "$BUILD/files.f" >> "$BUILD/simulator_$ENGINES.f"
  echo "$ROOT/tests/unit/ctp_fit_engine_tb.sv" >> "$BUILD/simulator_$ENGINES.f"
  mkdir -p "$BUILD/simulator_$ENGINES"
  (cd "$BUILD/simulator_$ENGINES" && $SIM_RUN --timescale 1ns/1ps -f "$BUILD/simulator_$ENGINES.f" \
    --top ctp_fit_engine_tb --seed "$SEED" +seed="$SEED" "$@") | tee "$BUILD/simulator_run_$ENGINES.log"
  grep -q "^PASS tile bench" "$BUILD/simulator_run_$ENGINES.log"
fi
