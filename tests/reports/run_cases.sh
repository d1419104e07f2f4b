#!/usr/bin/env bash
# Each hand-off report must stop on its bad input with its own message. Run from the repository root.
set -u
build=${BUILD:-build}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NUM_CORES=${NUM_CORES:-3}
cases=tests/cases/reports
scratch=$build/reports/cases
mkdir -p "$scratch"
failed=0

# expect NAME MESSAGE COMMAND...: the command must exit non-zero and print MESSAGE
expect() {
  local name=$1 message=$2
  shift 2
  local log=$scratch/$name.log
  "$@" >"$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qF -- "$message" "$log"; then
    echo "ok    $name: $(grep -F -- "$message" "$log" | head -1)"
  else
    echo "MISS  $name: status $status, no '$message' (log $log)"
    failed=1
  fi
}

# A database edited by a case script, written to the scratch folder
edit() {
  local script=$1 source=$2 target=$3
  rm -f "$target"
  if ! CASE_SOURCE=$source CASE_DATABASE=$target openroad -no_splash -exit "$script" >"$target.log" 2>&1 || [ ! -f "$target" ]; then
    echo "MISS  $(basename "$script"): the case database was not written (log $target.log)"
    failed=1
    return 1
  fi
}

# Channel report: a write-pointer bit that reaches no synchronizer
if edit $cases/cut_pointer.tcl $build/hte_channel/results/3_place.odb $scratch/cut_pointer.odb; then
  expect channel_cut_pointer 'FAIL report_channel: u_buffer_a.write_pointer[0]$_SDFF_PN0_ reaches 0 first-stage flops, not one' \
    env REPORT_LEVEL=hte_channel REPORT_DB=$scratch/cut_pointer.odb FLOW_CORNER=SS \
    openroad -no_splash -exit scripts/report_channel.tcl
fi

# Clock report: the placed partition, before its trees are built
expect clocks_before_tree 'FAIL report_clocks: no clock tree on core_clk' \
  env REPORT_LEVEL=hte_channel REPORT_DB=$build/hte_channel/results/3_place.odb REPORT_DIR=$scratch \
  openroad -no_splash -exit scripts/report_clocks.tcl

# Clock report: the top on partition figures written before the skew with credit
expect clocks_old_partition_figures "FAIL report_clocks: $cases/clocks_old_figures/clocks_hte_channel.tcl lacks the partition's core_clk early, late and credited skew" \
  env REPORT_LEVEL=hte_top REPORT_DB=$build/hte_top/results/3_place.odb REPORT_DIR=$cases/clocks_old_figures \
  openroad -no_splash -exit scripts/report_clocks.tcl

# Floorplan report: a channel between partitions wider than 12 um
if edit $cases/wide_channel.tcl $build/hte_top/results/3_place.odb $scratch/wide_channel.odb; then
  expect floorplan_wide_channel 'figures miss their target' \
    openroad -python -no_splash -exit scripts/report_floorplan.py hte_top $scratch/wide_channel.odb
  if ! grep -Eq '^channel 0\|1 +14\.[0-9]+ um .*FAIL$' $scratch/floorplan_wide_channel.log; then
    echo "MISS  floorplan_wide_channel: the channel between u_channel0 and u_channel1 is not the figure that failed"
    failed=1
  fi
fi

# Flat timing: partitions that the netlist leaves unlinked
expect flat_unlinked_partition 'FAIL report_flat_timing: u_channel0 is linked as a leaf cell, not the partition netlist' \
  env REPORT_MODE=func FLOW_CORNER=SS TOP_NETLIST=$build/hte_top/results/1_2_yosys.v CHANNEL_NETLIST=$cases/empty_channel.v \
  sta -no_splash -exit scripts/report_flat_timing.tcl

# Flat timing: a top netlist without the engine select registers that the pattern-steering multicycle starts from
if sed 's/channel_engine/channel_enginX/g' $build/hte_top/results/1_2_yosys.v > $scratch/no_engine_selects.v; then
  expect flat_no_engine_selects 'FAIL report_flat_timing: no engine select registers (0)' \
    env REPORT_MODE=func FLOW_CORNER=SS TOP_NETLIST=$scratch/no_engine_selects.v CHANNEL_NETLIST=$build/hte_channel/results/1_2_yosys.v \
    sta -no_splash -exit scripts/report_flat_timing.tcl
else
  echo "MISS  flat_no_engine_selects: no top netlist to edit"
  failed=1
fi

# Views check: the top timed on a partition view of the wrong corner
views=${VIEWS_DIR:-$build/views}
settings=$(grep -v '^#' tests/cases/views/partition_wrong_corner.txt | sed "s|=views/|=$views/|")
expect views_wrong_corner 'worst slacks differ from sign-off by more than' \
  env VIEWS_DIR=$views VIEWS_SCRATCH=$scratch SIGNOFF_REPORT=$build/signoff/hte_top/report.json $settings \
  sta -no_splash -threads 1 -exit scripts/check_views.tcl

# Channel table: a testbench latency table without channel 3
expect channels_missing_row 'holds ch0, ch1, ch2, not ch0 to ch3' \
  scripts/report_channels.sh $cases/bench_missing_channel.txt $scratch/channels.rst $build/signoff

exit $failed
