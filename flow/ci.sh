#!/usr/bin/env bash
# The steps of `make ci`, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

step function signoff run signoff/cpc_rx.toml --only lock,design,bench,mutants,coverage,faults -j 8 --out build/signoff/ci_function
step flow make ci-flow
step floorplan_fault make check-floorplan-fault
step compact_flow make REV=compact ci-flow
step compact_floorplan_fault make REV=compact check-floorplan-fault
step early signoff run signoff/cpc_rx.toml --early build/cpc_rx/4_2_spares.odb --out build/signoff/ci_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
