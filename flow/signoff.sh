#!/usr/bin/env bash
# The steps of `make signoff`: the flow to GDS, the whole sign-off run and
# the project's own checks, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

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
    failures+=("$name")
  fi
}

# Flow to GDS; nothing below can run without it
step flow make final
if [ "$failed" -ne 0 ]; then
  echo "signoff: the flow stopped, nothing judged"
  exit 1
fi

# Feed points must be the ones committed for this grid
step power_sources make check-power-sources

# The first whole run writes the record that later runs are held to
record=()
[ -f runs/signoff.csv ] || record=(--record)
step signoff signoff run signoff/cpc_rx.toml -j 8 --out build/signoff/cpc_rx "${record[@]}"
step clock_report make clock-report
step own_checks make own-checks

echo "signoff steps: $passed passed, $failed failed ${failures[*]:-}"
[ "$failed" -eq 0 ]
