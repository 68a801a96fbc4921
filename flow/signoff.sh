#!/usr/bin/env bash
# The steps of `make signoff`: the three revisions to GDS and views, the
# whole sign-off run of each and the project's own checks, each counted as
# passed or failed. RECORD=1 renews runs/signoff.csv from this run, and
# RELEASE=1 adds a release run of each once every sign-off run has passed,
# under which nothing may be open. The revisions run side by side once the
# base's spare islands exist.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs

passed=0
failed=0
failures=()
declare -A running statuses

count() {
  local name=$1 status=$2
  statuses[$name]=$status
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step() {
  local name=$1
  shift
  echo "== $name"
  "$@"
  count "$name" $?
}

# A step in the background, its output in build/logs/NAME.log
start() {
  local name=$1
  shift
  echo "== $name (background, build/logs/$name.log)"
  "$@" > "build/logs/$name.log" 2>&1 &
  running[$name]=$!
}

finish() {
  local name=$1 status
  wait "${running[$name]}"
  status=$?
  tail -5 "build/logs/$name.log"
  count "$name" $status
}

# The record is written in a run of its own, before a release run reads it
options=()
if [ ! -f runs/signoff.csv ] || [ "${RECORD:-0}" = 1 ]; then
  options+=(--record)
fi

# The base up to its stitched netlist and spare islands, then the three
# flows, since a refit lays no more islands than the base
step base_netlist make build/cpc_rx/4_2_spares.odb
if [ "$failed" -ne 0 ]; then
  echo "signoff: the flow stopped, nothing judged"
  exit 1
fi
start narrow_flow make REV=narrow final views
start compact_flow make REV=compact final views
step flow make final
step views make views
step power_sources make check-power-sources
finish narrow_flow
finish compact_flow
if [ "$failed" -ne 0 ]; then
  echo "signoff: a flow stopped, nothing judged"
  echo "signoff steps: $passed passed, $failed failed ${failures[*]}"
  exit 1
fi
step narrow_power_sources make REV=narrow check-power-sources
step compact_power_sources make REV=compact check-power-sources
step narrow_pins make REV=narrow compare-pins compare-pins-fault

# Sign-off runs side by side, then the project's own checks of each
designs=(cpc_rx cpc_rx_narrow cpc_rx_compact)
declare -A prefix=([cpc_rx]="" [cpc_rx_narrow]="narrow_" [cpc_rx_compact]="compact_")
declare -A revision=([cpc_rx]=base [cpc_rx_narrow]=narrow [cpc_rx_compact]=compact)
for design in "${designs[@]}"; do
  start "${prefix[$design]}signoff" signoff run "signoff/$design.toml" -j 5 --out "build/signoff/$design" "${options[@]}"
done
for design in "${designs[@]}"; do
  finish "${prefix[$design]}signoff"
done

# A release run is held to the record, so none starts after a failed
# sign-off or record run
if [ "${RELEASE:-0}" = 1 ]; then
  stopped=()
  for design in "${designs[@]}"; do
    [ "${statuses[${prefix[$design]}signoff]}" -eq 0 ] || stopped+=("$design")
  done
  if [ "${#stopped[@]}" -ne 0 ]; then
    for design in "${stopped[@]}"; do
      echo "signoff: release runs not started, the sign-off run of $design failed"
    done
    echo "signoff steps: $passed passed, $failed failed ${failures[*]}"
    exit 1
  fi
  for design in "${designs[@]}"; do
    start "${prefix[$design]}release" signoff run "signoff/$design.toml" -j 5 --out "build/signoff/${design}_release" --release
  done
  for design in "${designs[@]}"; do
    finish "${prefix[$design]}release"
  done
fi
for design in "${designs[@]}"; do
  start "${prefix[$design]}own_checks" make REV="${revision[$design]}" own-checks
done
for design in "${designs[@]}"; do
  rev=${revision[$design]}
  step "${prefix[$design]}clock_report" make REV="$rev" clock-report
  step "${prefix[$design]}worst_paths" make REV="$rev" worst-paths
  step "${prefix[$design]}power_breakdown" make REV="$rev" power-breakdown power-compare
  step "${prefix[$design]}congestion_map" make REV="$rev" congestion-map
done
for design in "${designs[@]}"; do
  finish "${prefix[$design]}own_checks"
done

echo "signoff steps: $passed passed, $failed failed ${failures[*]:-}"
[ "$failed" -eq 0 ]
