#!/bin/bash
# Input side unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
engines=${ENGINES:-4}
build=${BUILD_DIR:-$root/build/rtl_ingest/tb_e$engines}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# List the sources
cat > "$build/files.f" <<LIST
-DFUNCTIONAL
+define+CTP_ENGINES_PER_TILE=$engines
$rtl/ctp_pkg.sv
$rtl/ctp_clock_gate.sv
$rtl/ctp_reset_pipe.sv
$rtl/ctp_frame_timer.sv
$rtl/ctp_sample_port.sv
$rtl/ctp_unpacker.sv
$rtl/ctp_sram_sample.sv
$rtl/ctp_sram_bist.sv
$rtl/ctp_feeder.sv
$rtl/ctp_ingest.sv
$root/tests/unit/ctp_ingest_tb.sv
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
LIST

# Build and run in Verilator
echo "building ctp_ingest_tb at $engines engines per tile in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module ctp_ingest_tb -Mdir "$build/verilator" -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { tail -n 40 "$build/build.log"; exit 1; }
echo "running ctp_ingest_tb"
"$build/verilator/Vctp_ingest_tb" "$@" | tee "$build/verilator.log"
grep -q "^PASS" "$build/verilator.log"

# Run again in the four-state simulator when the make include names one
if [ -n "${SIM_RUN:-}" ]; then
  echo "running ctp_ingest_tb in the four-state simulator"
  $SIM_RUN -f "$build/files.f" --top ctp_ingest_tb --seed 1 "$@" | tee "$build/sim.log"
  grep -q "^PASS" "$build/sim.log"
fi
