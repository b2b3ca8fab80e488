#!/usr/bin/env bash
# SRAM wrapper BIST port test
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/rtl/sram_wrapper}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)

# Waive the kit models' own style warnings
cat > "$BUILD/waivers.vlt" <<'VLT'
`verilator_config
lint_off -rule DECLFILENAME -file "*/libs.ref/*"
lint_off -rule BLKSEQ -file "*/libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/*"
lint_off -rule UNDRIVEN -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
VLT

# List the sources
cat > "$BUILD/files.f" <<LIST
$RTL/ctp_clock_gate.sv
$RTL/ctp_sram_coef.sv
$RTL/ctp_sram_sample.sv
$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$CELLS/sg13g2_stdcell.v
$CELLS/sg13g2_udp.v
LIST

# The same wrapper sources on the SRAM models with planted faults
{
  echo "$RTL/ctp_clock_gate.sv"
  echo "$RTL/ctp_sram_coef.sv"
  echo "$RTL/ctp_sram_sample.sv"
  echo "$ROOT/tests/unit/sram_fault_model.sv"
  echo "$CELLS/sg13g2_stdcell.v"
  echo "$CELLS/sg13g2_udp.v"
} > "$BUILD/faults.f"

# The good sequences pass, and each bad one must stop on the wrapper's check
CASES=("good coef" "block coef" "fall coef" "fall sample" "rise coef" "rise sample")
FAULT_CASES=("capture coef")
failed=0

# Judge one run from its exit code and log
judge() {
  local name=$1 wrapper=$2 code=$3 log=$4
  if [[ $name == good || $name == block || $name == capture ]]; then
    if [[ $code == 0 ]] && grep -q "^PASS sram wrapper bench" "$log"; then
      echo "  $name: passed, as it must"
    else
      echo "  $name: FAILED (exit $code): $(grep -m1 -E 'ERROR|Error|FAIL' "$log")"
      failed=1
    fi
  else
    if [[ $code != 0 ]] && grep -q "u_$wrapper: A_BIST_EN changed" "$log" && ! grep -q "^PASS" "$log"; then
      echo "  $name in u_$wrapper: stopped by the check, as it must be"
    else
      echo "  $name in u_$wrapper: NOT stopped by the check (exit $code)"
      failed=1
    fi
  fi
}

# Lint both wrappers
for top in ctp_sram_coef ctp_sram_sample; do
  echo "lint: $top"
  verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps --top-module "$top" \
    "$BUILD/waivers.vlt" -f "$BUILD/files.f"
done

# Build and run in Verilator, unless ONLY_SIMULATOR=1 asks for the four-state runs alone
if [[ ${ONLY_SIMULATOR:-0} != 1 ]]; then
  echo "build: wrapper bench"
  verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ctp_sram_wrapper_tb --Mdir "$BUILD/obj" -o bench \
    "$BUILD/waivers.vlt" -f "$BUILD/files.f" "$ROOT/tests/unit/ctp_sram_wrapper_tb.sv" > "$BUILD/build.log" 2>&1 \
    || { tail -40 "$BUILD/build.log"; exit 1; }
  for entry in "${CASES[@]}"; do
    read -r name wrapper <<< "$entry"
    log=$BUILD/verilator_${name}_$wrapper.log
    echo "run: $name in $wrapper"
    code=0
    "$BUILD/obj/bench" +case="$name" +wrapper="$wrapper" > "$log" 2>&1 || code=$?
    grep -E "sram wrapper bench|A_BIST_EN|SRAM clock|ERROR" "$log" | sed 's/^/    /' || true
    judge "$name" "$wrapper" "$code" "$log"
  done

  echo "build: wrapper bench on the fault models"
  verilator --binary --timing --assert -DSRAM_FAULTS --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module ctp_sram_wrapper_tb --Mdir "$BUILD/obj_faults" -o bench \
    -f "$BUILD/faults.f" "$ROOT/tests/unit/ctp_sram_wrapper_tb.sv" > "$BUILD/build_faults.log" 2>&1 \
    || { tail -40 "$BUILD/build_faults.log"; exit 1; }
  for entry in "${FAULT_CASES[@]}"; do
    read -r name wrapper <<< "$entry"
    log=$BUILD/verilator_${name}_$wrapper.log
    echo "run: $name in $wrapper"
    code=0
    "$BUILD/obj_faults/bench" +case="$name" +wrapper="$wrapper" > "$log" 2>&1 || code=$?
    grep -E "sram wrapper bench|A_BIST_EN|SRAM clock|ERROR" "$log" | sed 's/^/    /' || true
    judge "$name" "$wrapper" "$code" "$log"
  done
elif [[ -z ${SIM_RUN:-} ]]; then
  echo "ERROR: ONLY_SIMULATOR=1 without SIM_RUN runs nothing"
  exit 1
fi

# Run again in the four-state simulator when the make include names one
if [[ -n ${SIM_RUN:-} ]]; then
  echo "+define+FUNCTIONAL" > "$BUILD/simulator.f"
  cat "$BUILD/files.f" >> "$BUILD/simulator.f"
  echo "$ROOT/tests/unit/ctp_sram_wrapper_tb.sv" >> "$BUILD/simulator.f"
  mkdir -p "$BUILD/simulator"
  for entry in "${CASES[@]}"; do
    read -r name wrapper <<< "$entry"
    log=$BUILD/simulator_${name}_$wrapper.log
    echo "run: $name in $wrapper in the four-state simulator"
    code=0
    (cd "$BUILD/simulator" && $SIM_RUN --timescale 1ns/1ps -f "$BUILD/simulator.f" \
      --top ctp_sram_wrapper_tb +case="$name" +wrapper="$wrapper") > "$log" 2>&1 || code=$?
    grep -E "sram wrapper bench|A_BIST_EN|SRAM clock|ERROR" "$log" | sed 's/^/    /' || true
    judge "$name" "$wrapper" "$code" "$log"
  done

  echo "+define+SRAM_FAULTS" > "$BUILD/simulator_faults.f"
  cat "$BUILD/faults.f" >> "$BUILD/simulator_faults.f"
  echo "$ROOT/tests/unit/ctp_sram_wrapper_tb.sv" >> "$BUILD/simulator_faults.f"
  for entry in "${FAULT_CASES[@]}"; do
    read -r name wrapper <<< "$entry"
    log=$BUILD/simulator_${name}_$wrapper.log
    echo "run: $name in $wrapper in the four-state simulator"
    code=0
    (cd "$BUILD/simulator" && $SIM_RUN --timescale 1ns/1ps -f "$BUILD/simulator_faults.f" \
      --top ctp_sram_wrapper_tb +case="$name" +wrapper="$wrapper") > "$log" 2>&1 || code=$?
    grep -E "sram wrapper bench|A_BIST_EN|SRAM clock|ERROR" "$log" | sed 's/^/    /' || true
    judge "$name" "$wrapper" "$code" "$log"
  done
fi

if [[ $failed != 0 ]]; then
  echo "FAIL sram wrapper test"
  exit 1
fi
echo "PASS sram wrapper test"
