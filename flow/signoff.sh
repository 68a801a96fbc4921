#!/usr/bin/env bash
# The steps of `make signoff` for release 1.2: both revisions of release 1.1
# to their final databases, held to the digests of run 019, the TPC hold
# change in metal on each, GDS and views, the whole sign-off run of each 1.2
# revision and the project's own checks, each counted as passed or failed.
# RECORD=1 renews runs/signoff.csv from this run, and RELEASE=1 adds a
# release run of each once both sign-off runs have passed, under which
# nothing may be open. The two revisions run side by side once the base's
# stitched netlist exists.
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

# Release 1.1: the base up to its stitched netlist, then both flows
step base_netlist make build/cpc_rx/4_1_global_place.odb
if [ "$failed" -ne 0 ]; then
  echo "signoff: the flow stopped, nothing judged"
  exit 1
fi
start narrow_flow make REV=narrow final
step flow make final
finish narrow_flow
step power_sources make check-power-sources
step narrow_power_sources make REV=narrow check-power-sources
if [ "$failed" -ne 0 ]; then
  echo "signoff: a flow stopped, nothing judged"
  echo "signoff steps: $passed passed, $failed failed ${failures[*]}"
  exit 1
fi

# Release 1.1's final databases as run 019 made them
step release_1_1 sha256sum -c runs/release_1_1.sha256

# Release 1.2 on each, with its views and the per-layer comparison of GDS.
# The patched sources and their synthesis come first, since both read them.
step eco_synthesis make REV=eco synth
start narrow_eco make REV=narrow_eco final views
step eco make REV=eco final views
finish narrow_eco
if [ "$failed" -ne 0 ]; then
  echo "signoff: a flow stopped, nothing judged"
  echo "signoff steps: $passed passed, $failed failed ${failures[*]}"
  exit 1
fi
step masks make REV=eco masks masks-fault
step narrow_masks make REV=narrow_eco masks
step eco_picture make REV=eco eco-picture

# Sign-off runs side by side, then the project's own checks of each
start signoff signoff run signoff/cpc_rx_eco.toml -j 8 --out build/signoff/cpc_rx_eco "${options[@]}"
start narrow_signoff signoff run signoff/cpc_rx_narrow_eco.toml -j 8 --out build/signoff/cpc_rx_narrow_eco "${options[@]}"
finish signoff
finish narrow_signoff

# A release run is held to the record, so none starts after a failed
# sign-off or record run
if [ "${RELEASE:-0}" = 1 ]; then
  stopped=()
  [ "${statuses[signoff]}" -eq 0 ] || stopped+=(cpc_rx_eco)
  [ "${statuses[narrow_signoff]}" -eq 0 ] || stopped+=(cpc_rx_narrow_eco)
  if [ "${#stopped[@]}" -ne 0 ]; then
    for design in "${stopped[@]}"; do
      echo "signoff: release runs not started, the sign-off run of $design failed"
    done
    echo "signoff steps: $passed passed, $failed failed ${failures[*]}"
    exit 1
  fi
  start release signoff run signoff/cpc_rx_eco.toml -j 8 --out build/signoff/cpc_rx_eco_release --release
  start narrow_release signoff run signoff/cpc_rx_narrow_eco.toml -j 8 --out build/signoff/cpc_rx_narrow_eco_release --release
  finish release
  finish narrow_release
fi
start own_checks make REV=eco own-checks
start narrow_own_checks make REV=narrow_eco own-checks
step clock_report make REV=eco clock-report
step narrow_clock_report make REV=narrow_eco clock-report
step worst_paths make REV=eco worst-paths
step narrow_worst_paths make REV=narrow_eco worst-paths
step eco_paths make REV=eco eco-paths
step narrow_eco_paths make REV=narrow_eco eco-paths
finish own_checks
finish narrow_own_checks

echo "signoff steps: $passed passed, $failed failed ${failures[*]:-}"
[ "$failed" -eq 0 ]
