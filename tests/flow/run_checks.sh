#!/usr/bin/env bash
# Each hard check of the flow must stop openroad on its bad input with its own message.
# Run from the repository root after the partition's detailed placement.
set -u
build=${BUILD:-build}
export FLOW_LEVEL=hte_channel RESULTS_DIR=$build/hte_channel/results FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NUM_CORES=${NUM_CORES:-4}
cases=tests/cases/flow
failed=0

expect() {
  local message=$1 sdc=$2 script=$3
  local log
  log=$(SDC_FILE=$sdc openroad -no_splash -exit "$script" 2>&1)
  local status=$?
  if [ $status -ne 0 ] && grep -q "\[ERROR $message\]" <<<"$log"; then
    echo "ok    $script $(basename "$sdc"): $(grep "\[ERROR $message\]" <<<"$log" | head -1)"
  else
    echo "MISS  $script $(basename "$sdc"): status $status, no $message"
    failed=1
  fi
}

# The floorplan check on a placed partition with one pin on the wrong edge
floorplan_case() {
  local scratch
  scratch=$(mktemp -d)
  cp "$RESULTS_DIR/2_scan_chains.json" "$scratch/"
  ln -s "$(realpath "$RESULTS_DIR/2_scan.odb")" "$scratch/2_scan.odb"
  CASE_DATABASE=$scratch/3_place.odb openroad -no_splash -exit $cases/moved_pin.tcl >"$scratch/case.log" 2>&1
  local log
  log=$(openroad -python -no_splash -exit scripts/check_floorplan.py hte_channel "$scratch/3_place.odb" 2>&1)
  local status=$?
  if [ $status -eq 1 ] && grep -q "^MISS  1 pins off their edge or layer \['trn_advance'\]" <<<"$log"; then
    echo "ok    check_floorplan moved_pin: $(grep '^MISS' <<<"$log" | head -1)"
  else
    echo "MISS  check_floorplan moved_pin: status $status, trn_advance not reported"
    failed=1
  fi
  rm -rf "$scratch"
}

expect FLW-0011 $cases/unmatched.sdc $cases/timing.tcl
expect FLW-0012 $cases/unconstrained.sdc $cases/timing.tcl
expect FLW-0016 constraints/hte_channel.func.sdc $cases/macro_outside.tcl
expect FLW-0014 constraints/hte_channel.func.sdc $cases/floating_supply.tcl
expect FLW-0094 constraints/hte_channel.func.sdc $cases/uncovered_obstruction.tcl
floorplan_case
exit $failed
