#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
status=0
summary=()

# Run one step, record its verdict and go on
step() {
  local name=$1
  shift
  echo "== ${name}: $*"
  local start=$(date +%s)
  if "$@"; then
    summary+=("PASS ${name} ($(( $(date +%s) - start )) s)")
  else
    summary+=("FAIL ${name} ($(( $(date +%s) - start )) s)")
    status=1
  fi
}

# Require a sign-off verdict that is not a failure
signoff_step() {
  local name=$1
  shift
  local log=build/ci/${name}.log
  mkdir -p build/ci
  signoff run "$@" 2>&1 | tee "${log}"
  local rc=${PIPESTATUS[0]}
  local verdict=$(tail -n 1 "${log}")
  echo "${name}: ${verdict}"
  [ "${rc}" -eq 0 ] && [[ "${verdict}" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

levels="ctp_tile ctp_top ctp_e2_tile ctp_e2_top"

# Check the sources and the testbench
for level in ${levels}; do
  step "${level}-function" signoff_step "${level}-function" signoff/${level}.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_${level}_function
done

# Build both levels of each product at full size through detailed routing
for product in full e2; do
  step "flow-${product}" make PRODUCT=${product} ci-flow
done

# Judge the routed layouts: constraints, macros, supplies, routes, router rules and slack
for level in ${levels}; do
  step "${level}-layout" signoff_step "${level}-layout" signoff/${level}.toml \
    --only placement,macros,grid,routing,slack,constrained,sdc,exceptions --out build/signoff/ci_${level}_layout
done

# Check constraints and taps on the placed layouts
for level in ${levels}; do
  step "${level}-early" signoff_step "${level}-early" signoff/${level}.toml \
    --early build/${level}/placed.def --out build/signoff/ci_${level}_early
done

# Accept failures of the project's own checks only where signoff/pending lists them
own_step() {
  local name=$1
  shift
  local log=build/ci/${name}.log
  mkdir -p build/ci
  "$@" 2>&1 | tee "${log}"
  local rc=${PIPESTATUS[0]}
  local failed=$(grep -E '^FAIL ' "${log}" | sed -E 's/^FAIL +([a-z]+) +(.*[a-zA-Z0-9-])  +.*$/\1 \2/' | tr ' ' '_' | sed "s|^|${name}/|")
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

# Hold the placed layouts to the floorplan and scan targets
for product in full e2; do
  step "floorplan-${product}" own_step "floorplan-${product}" make -k PRODUCT=${product} check-floorplan
done

# Prove the last netlists equal to the RTL
for product in full e2; do
  step "equivalence-${product}" make PRODUCT=${product} equiv
done

# The unit testbenches, and the proof that the one surviving mutant without a test is equivalent
step unit-tests make unit-tests
step mutant-proofs make mutant-proofs

echo "== summary"
printf '%s\n' "${summary[@]}"
exit ${status}
