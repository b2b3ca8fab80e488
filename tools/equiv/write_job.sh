#!/usr/bin/env bash
# Equivalence job for one level

set -euo pipefail

usage() {
  echo "usage: write_job.sh --top NAME --netlist FILE --folder DIR --libs 'FILES' [--box MODULE] -- RTL..." >&2
  exit 2
}

top=""
netlist=""
folder=""
libs=""
boxes=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --folder) folder=$2; shift 2 ;;
    --libs) libs=$2; shift 2 ;;
    --box) boxes+=("$2"); shift 2 ;;
    --) shift; break ;;
    *) usage ;;
  esac
done
[[ -n $top && -n $netlist && -n $folder && -n $libs && $# -gt 0 ]] || usage
synth=${SYNTH:-gatesyn}
wall=${EQUIV_WALL_S:-3600}
threads=${THREADS:-4}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so the job lives in the resolved folder with its inputs in in/.
mkdir -p "$folder"
folder=$(readlink -f "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
echo "equiv: $top from $netlist in $folder"

# Copy the libraries
lib_names=()
for lib in $libs; do
  cp "$(readlink -f "$lib")" "$folder/in/"
  lib_names+=("'in/$(basename "$lib")'")
done

# Copy the netlist with scan_out as an internal wire, since the RTL ties it low
# and the reference leaves it out
[[ -f $netlist ]] || { echo "equiv: no netlist $netlist" >&2; exit 1; }
python3 - "$netlist" "$folder/in/net.v" "$top" <<'PY'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if head is None:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [port.strip() for port in head.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equiv: {top} in {source} has no scan_out port")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:head.start(1)] + kept + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[\d+:\d+\]\s*)scan_out\s*;", r"wire\1scan_out;", text, count=1)
if count != 1:
    sys.exit(f"equiv: no scan_out declaration in {source}")
open(target, "w").write(text)
PY

# Write the reference from the RTL
box_options=()
for box in "${boxes[@]}"; do
  box_options+=(--blackbox "$box")
done
lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$folder/in/$(basename "$lib")")
done
(cd "$folder" && "$synth" ref --top "$top" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v "$@") > "$folder/ref.log" 2>&1 || {
  tail -20 "$folder/ref.log"
  exit 1
}
echo "equiv: reference written, $(wc -l < "$folder/in/findings.txt") findings"

# Stop on findings that would need golden_x: dont_care, which lets an x match anything
if grep -E "^(x|z|undriven|full_case|parallel_case|latch|async) " "$folder/in/findings.txt"; then
  echo "equiv: the reference has the findings above; read them before widening the job" >&2
  exit 1
fi

# Write the job
libraries=$(IFS=,; echo "${lib_names[*]}" | sed "s/,/, /g")
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: $wall
YAML
echo "equiv: job in $folder/job.yaml"
