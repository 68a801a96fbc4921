#!/usr/bin/env bash
# The steps of `make signoff`: both revisions to GDS and views, the whole
# sign-off run of each and the project's own checks, each counted as passed
# or failed. RECORD=1 renews runs/signoff.csv from this run.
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

record=()
if [ ! -f runs/signoff.csv ] || [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# Base revision; nothing below can run without its flow
step flow make final
if [ "$failed" -ne 0 ]; then
  echo "signoff: the flow stopped, nothing judged"
  exit 1
fi
step views make views
step power_sources make check-power-sources

# The narrow revision starts from the base's stitched netlist. Its flow runs
# beside the base's sign-off run.
make REV=narrow final views > build/narrow_flow.log 2>&1 &
narrow_flow=$!

step signoff signoff run signoff/cpc_rx.toml -j 8 --out build/signoff/cpc_rx "${record[@]}"
step clock_report make clock-report
step own_checks make own-checks

step narrow_flow wait $narrow_flow
tail -20 build/narrow_flow.log
if [ -f build/cpc_rx_narrow/6_final.odb ]; then
  step narrow_power_sources make REV=narrow check-power-sources
  step narrow_pins make REV=narrow compare-pins compare-pins-fault
  step narrow_signoff signoff run signoff/cpc_rx_narrow.toml -j 8 --out build/signoff/cpc_rx_narrow "${record[@]}"
  step narrow_clock_report make REV=narrow clock-report
  step narrow_own_checks make REV=narrow own-checks
fi

echo "signoff steps: $passed passed, $failed failed ${failures[*]:-}"
[ "$failed" -eq 0 ]
