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

# Waive the kit models' own style warnings and the shared package's constants
cat > "$BUILD/waivers.vlt" <<'VLT'
`verilator_config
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
echo "lint: ctp_tile at $ENGINES engines"
verilator --lint-only -Wall -DFUNCTIONAL -DCTP_ENGINES_PER_TILE="$ENGINES" \
  --timescale 1ns/1ps --top-module ctp_tile "$BUILD/waivers.vlt" -f "$BUILD/files.f"

# Build and run the bench
echo "build: bench at $ENGINES engines"
verilator --binary --timing -DFUNCTIONAL -DCTP_ENGINES_PER_TILE="$ENGINES" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ctp_fit_engine_tb --Mdir "$BUILD/obj_$ENGINES" -o bench \
  "$BUILD/waivers.vlt" -f "$BUILD/files.f" "$ROOT/tests/unit/ctp_fit_engine_tb.sv" > "$BUILD/build_$ENGINES.log"

echo "run: seed $SEED"
"$BUILD/obj_$ENGINES/bench" +seed="$SEED" "$@" | tee "$BUILD/run_$ENGINES.log"
