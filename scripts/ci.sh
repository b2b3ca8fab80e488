#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.verdict

levels="ctp_tile ctp_top ctp_e2_tile ctp_e2_top"

# Threads of each job, pinned. The lanes below ask together for more threads than the 15 cores and share them. A
# layout comes out the same at a given thread count whatever runs beside it, and the flow's layouts were the same at
# 4 and at 8 threads.
flow_threads=8
function_cores=6
layout_cores=4
early_cores=4

# Run one step with its output in a log of its own, and print the log once the step ends. Steps of other lanes
# print between them, never inside.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  flock "${logs}/print.lock" echo "== ${name}: started: $*"
  local verdict=PASS
  "$@" > "${logs}/${name}.log" 2>&1 || verdict=FAIL
  local line="${verdict} ${name} ($(( $(date +%s) - start )) s)"
  echo "${line}" > "${logs}/${name}.verdict"
  flock "${logs}/print.lock" sh -c 'echo "== $1: $2"; cat "$3"' - "${name}" "${line}" "${logs}/${name}.log"
}

# Require a sign-off verdict that is not a failure
signoff_step() {
  local name=$1
  shift
  local output=${logs}/${name}.signoff
  signoff run "$@" > "${output}" 2>&1
  local rc=$?
  cat "${output}"
  local verdict=$(tail -n 1 "${output}")
  echo "${name}: ${verdict}"
  [ "${rc}" -eq 0 ] && [[ "${verdict}" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# Accept failures of the project's own checks only where signoff/pending lists them
own_step() {
  local name=$1
  shift
  local output=${logs}/${name}.own
  "$@" > "${output}" 2>&1
  local rc=$?
  cat "${output}"
  local failed=$(grep -E '^FAIL ' "${output}" | sed -E 's/^FAIL +([a-z]+) +(.*[a-zA-Z0-9-])  +.*$/\1 \2/' | tr ' ' '_' | sed "s|^|${name}/|")
  local unlisted=0
  for key in ${failed}; do
    if grep -q "^${key}[[:space:]]" signoff/pending; then
      echo "listed in signoff/pending: ${key}"
    else
      echo "not listed in signoff/pending: ${key}"
      unlisted=1
    fi
  done
  if [ "${rc}" -ne 0 ] && [ -z "${failed}" ]; then
    echo "${name} failed without a FAIL line"
    return 1
  fi
  return ${unlisted}
}

# Check the sources and the testbench of two levels, one after the other
function_lane() {
  local level
  for level in "$@"; do
    step "${level}-function" signoff_step "${level}-function" signoff/${level}.toml -j ${function_cores} \
      --only lock,design,bench,coverage,mutants --out build/signoff/ci_${level}_function
  done
}


# Judge a level's routed layout (constraints, macros, supplies, routes, router rules and slack), then check
# constraints and taps on its placed layout
layout_checks() {
  local level=$1
  step "${level}-layout" signoff_step "${level}-layout" signoff/${level}.toml -j ${layout_cores} \
    --only placement,macros,grid,routing,slack,constrained,sdc,exceptions --out build/signoff/ci_${level}_layout
  step "${level}-early" signoff_step "${level}-early" signoff/${level}.toml -j ${early_cores} \
    --early build/${level}/placed.def --out build/signoff/ci_${level}_early
}

# Build both levels of a product at full size through detailed routing, the tile's checks running while the top is
# built, then hold the placed layouts to the floorplan and scan targets and prove the last netlists equal to the RTL
product_lane() {
  local product=$1
  local tile=$2
  local top=$3
  step "flow-${product}-tile" make PRODUCT=${product} THREADS=${flow_threads} ci-flow-tile
  layout_checks ${tile} &
  step "flow-${product}-top" make PRODUCT=${product} THREADS=${flow_threads} ci-flow-top
  layout_checks ${top}
  wait
  step "floorplan-${product}" own_step "floorplan-${product}" make -k PRODUCT=${product} check-floorplan
  step "equivalence-${product}" make PRODUCT=${product} THREADS=${early_cores} equiv
}

# Run the lanes side by side: each product's flow with its checks, the function checks in two lanes, the second
# ending with the proof that the one surviving mutant without a test is equivalent, and the unit testbenches.
# Arguments name some of the lanes (full, e2, function, unit) for a partial run.
lanes=${*:-full e2 function unit}
start=$(date +%s)
for lane in ${lanes}; do
  case ${lane} in
    full) product_lane full ctp_tile ctp_top & ;;
    e2) product_lane e2 ctp_e2_tile ctp_e2_top & ;;
    function)
      function_lane ctp_top ctp_e2_tile &
      { function_lane ctp_e2_top ctp_tile; step mutant-proofs make mutant-proofs; } &
      ;;
    unit) step unit-tests make unit-tests & ;;
    *) echo "ci: no lane ${lane}"; exit 2 ;;
  esac
done
wait

# Summary in a fixed order
echo "== summary"
status=0
for name in $(for level in ${levels}; do echo ${level}-function; done) flow-full-tile flow-full-top flow-e2-tile flow-e2-top \
    $(for level in ${levels}; do echo ${level}-layout; done) $(for level in ${levels}; do echo ${level}-early; done) \
    floorplan-full floorplan-e2 equivalence-full equivalence-e2 unit-tests mutant-proofs; do
  lane=$(case ${name} in *-function|mutant-proofs) echo function ;; unit-tests) echo unit ;; *e2*) echo e2 ;; *) echo full ;; esac)
  [[ " ${lanes} " == *" ${lane} "* ]] || continue
  if [ -f "${logs}/${name}.verdict" ]; then
    cat "${logs}/${name}.verdict"
    grep -q "^PASS " "${logs}/${name}.verdict" || status=1
  else
    echo "FAIL ${name} (did not run)"
    status=1
  fi
done
echo "ci: $(( $(date +%s) - start )) s"
exit ${status}
