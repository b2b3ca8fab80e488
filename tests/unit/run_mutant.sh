#!/usr/bin/env bash
# A unit testbench on a copy of the RTL with one mutant, which must fail it
set -euo pipefail

usage() { echo "usage: $0 BENCH_SCRIPT RTL_FILE MUTANT_SED OUT" >&2; exit 2; }
[[ $# -eq 4 ]] || usage
root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$1 file=$2 mutant=$3 out=$4
[[ -x $bench && -f $root/rtl/$file && -f $mutant ]] || usage
name=$(basename "$mutant" .sed)

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"
sed -f "$mutant" "$root/rtl/$file" > "$out/rtl/$file"
if cmp -s "$root/rtl/$file" "$out/rtl/$file"; then
  echo "$name: the mutant changed nothing in $file"
  exit 1
fi
echo "$name: $(diff "$root/rtl/$file" "$out/rtl/$file" | grep -c '^>') line(s) of $file changed"

if RTL_DIR=$out/rtl BUILD=$out/build BUILD_DIR=$out/build "$bench" > "$out/bench.log" 2>&1; then
  echo "$name: $(basename "$bench") passed on the mutant, which it must not"
  exit 1
fi
# Name the failed case where the bench names one, since a bench may also print the stops that it expects
reason=$(grep -m1 -E 'FAILED|CHECK FAIL' "$out/bench.log" || grep -m1 -E 'ERROR|Error|FAIL' "$out/bench.log" || true)
echo "$name: $(basename "$bench") fails as it must: $(echo "$reason" | sed 's/^ *//' | cut -c1-200)"
