#!/usr/bin/env bash
# Four-state simulation of the synthesized netlists in Icarus: no control output unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/xprop
channel=$build/hte_channel/results/1_2_yosys.v
top=$build/hte_top/results/1_2_yosys.v
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in "$channel" "$top"; do
  [ -f "$file" ] || { echo "XPROP FAIL missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/cells"

# The kit's models name only the RVT cells, so copies are made for LVT and SLVT
for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file")
  cp "$file" "$out/cells/$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" >"$out/cells/L_$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" >"$out/cells/SL_$name"
done

iverilog -g2012 -o "$out/sim" -s hte_reset_x_tb tests/xprop/hte_reset_x_tb.v "$top" "$channel" \
  rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv "$out"/cells/*.v 2>"$out/compile.log" ||
  { echo "XPROP FAIL compile, see $out/compile.log"; tail -20 "$out/compile.log"; exit 1; }

# The bad case first: without reset the outputs must be unknown
vvp -n "$out/sim" +no_reset >"$out/no_reset.log" 2>&1 || true
if ! grep -q '^XPROP FAIL' "$out/no_reset.log"; then
  echo "XPROP FAIL the check did not see unknown outputs without reset"
  tail -5 "$out/no_reset.log"
  exit 1
fi
echo "without reset: $(grep '^XPROP' "$out/no_reset.log")"

vvp -n "$out/sim" >"$out/reset.log" 2>&1 || true
tail -8 "$out/reset.log"
grep -q '^XPROP PASS' "$out/reset.log"
