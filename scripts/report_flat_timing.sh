#!/usr/bin/env bash
# scripts/report_flat_timing.sh: both modes at SS and FF, one sta session each (TOP_SPEF, CHANNEL_SPEF once routed)
# REPORT_PATHS=1 adds the worst path of each check
set -u
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

status=0
for mode in func shift; do
  for corner in SS FF; do
    REPORT_MODE=$mode FLOW_CORNER=$corner sta -no_splash -exit scripts/report_flat_timing.tcl 2>&1 | grep -v '^Warning 1212:'
    [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
    echo
  done
done
exit $status
