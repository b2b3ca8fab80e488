#!/usr/bin/env bash
# Mutant equivalence proof

set -euo pipefail

usage() {
  echo "usage: $0 --job NAME --mutant SED --expect pass|fail --out FOLDER" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal
sby=${SBY:-sby}
job=""
mutant=""
expect=""
out=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --job) job=$2; shift 2 ;;
    --mutant) mutant=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ -n $job && -f $mutant && -n $out && ( $expect == pass || $expect == fail ) ]] || usage
name=$(basename "$mutant" .sed)

# Copy the RTL twice
# The mutant copy takes the prefix mutant_ on every module, so that both copies elaborate side by
# side. The package and the multiplier stay shared, because the proof replaces the multiplier by
# its own model in both copies.
echo "$name: copying the RTL to $out"
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
cp "$root"/rtl/*.sv "$out/gold/"
for file in "$root"/rtl/*.sv; do
  sed -e 's/\bctp_\([a-z_]*\)\b/mutant_ctp_\1/g' \
      -e 's/\bmutant_ctp_\(pkg\|multiplier\)\b/ctp_\1/g' "$file" > "$out/gate/$(basename "$file")"
done

# Apply the mutant, which must change exactly one file
cp -r "$out/gate" "$out/gate_before"
for file in "$out"/gate/*.sv; do
  sed -i -f "$mutant" "$file"
done
changed=$(diff -rq "$out/gate_before" "$out/gate" | wc -l || true)
diff -ru "$out/gate_before" "$out/gate" | sed -n '/^[-+][^-+]/p' || true
rm -rf "$out/gate_before"
if [[ $changed -ne 1 ]]; then
  echo "$name: the mutant changed $changed files instead of one, so the proof is FAILED"
  exit 1
fi

# Run the proof
cp "$formal/$job.sby" "$formal"/cells.sv "$formal"/multiplier_cut.sv "$formal"/*_miter.sv "$out/"
echo "$name: running $job.sby"
start=$SECONDS
(cd "$out" && "$sby" -f "$job.sby" > sby.log 2>&1) || true
seconds=$((SECONDS - start))
status=$(awk '{print $1; exit}' "$out/$job/status" 2>/dev/null || echo ERROR)
depth=$(awk '/^depth/ {print $2}' "$out/$job.sby")
grep -E "summary: .*(failed assertion .* step|successful proof)" "$out/sby.log" | sed 's/^.*summary: *//' || true

# Judge the result
if [[ $expect == pass ]]; then
  if [[ $status == PASS ]]; then
    echo "$name: PASS, proved equivalent by k-induction at depth $depth in $seconds s"
    exit 0
  fi
  echo "$name: $status after $seconds s, so the proof is FAILED (see $out/sby.log)"
  exit 1
fi
if [[ $status == FAIL ]] && ls "$out/$job"/engine_*/trace*.vcd > /dev/null 2>&1; then
  echo "$name: FAIL with a counterexample in $seconds s, which this check expects"
  exit 0
fi
echo "$name: $status after $seconds s without a counterexample, so the check is FAILED"
exit 1
