#!/usr/bin/env bash
# scripts/report_channel.sh [hte_channel|hte_top] [DATABASE]: SS and FF, one openroad session each
set -u
level=${1:-hte_channel}
if [ $# -ge 2 ]; then
  if [ "$level" = hte_top ]; then
    echo "FAIL report_channel: the top is read from TOP_NETLIST and CHANNEL_NETLIST, not from a database"
    exit 1
  fi
  export REPORT_DB=$2
fi
export REPORT_LEVEL=$level FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NUM_CORES=${NUM_CORES:-3}

status=0
for corner in SS FF; do
  FLOW_CORNER=$corner openroad -no_splash -exit scripts/report_channel.tcl 2>&1 | grep -v '^\[INFO ODB-'
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  echo
done
exit $status
