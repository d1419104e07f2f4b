#!/usr/bin/env bash
# Directed tests of the top-level units against stand-in partitions
set -euo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${OUT:-build/top/units}
rtl=${RTL:-rtl}
mkdir -p "$out"

# The clock gate wrapper instantiates an ASAP7 ICG, so the kit's cell models come in too
sources=(
  "$rtl/hte_sync.sv"
  "$rtl/hte_reset_sync.sv"
  "$rtl/hte_clock_mux.sv"
  "$rtl/hte_clock_gate.sv"
  "$rtl/hte_eyemap_ram.sv"
  "$rtl/hte_pattern_ram.sv"
  "$rtl/hte_pattern_engine.sv"
  "$rtl/hte_pattern_steer.sv"
  "$rtl/hte_sequencer.sv"
  "$rtl/hte_eyemap_writeback.sv"
  "$rtl/hte_ring_node.sv"
  "$rtl/hte_registers.sv"
  "$rtl/hte_top.sv"
  "$rtl/macros/fakeram_256x128.sv"
  "$rtl/macros/fakeram7_64x256.sv"
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  tests/unit/hte_top_units_tb.sv
)

verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module hte_top_units_tb --Mdir "$out/obj" -o hte_top_units_tb \
  "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/hte_top_units_tb" | tee "$out/run.log"

# Verilator's own report lines start with "- "
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -qx 'BENCH PASS'
