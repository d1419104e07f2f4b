#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched level.
# Usage: scripts/check_scan_shift.sh LEVEL DATABASE [CHANNEL_NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
database=$2
build=${BUILD:-build}
out=$build/scan_shift/$level
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -f "$database" ] || { echo "SCAN FAIL missing $database"; exit 1; }
rm -rf "$out"
mkdir -p "$out/cells"

# Netlist of the stitched database
cat >"$out/write.tcl" <<TCL
read_db $database
write_verilog $out/$level.v
TCL
openroad -no_splash -exit "$out/write.tcl" >"$out/write.log" 2>&1 || { echo "SCAN FAIL netlist not written"; exit 1; }
sed -i -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' "$out/$level.v"

# The kit's models name only the RVT cells, so copies are made for LVT and SLVT
for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file")
  cp "$file" "$out/cells/$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" >"$out/cells/L_$name"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" >"$out/cells/SL_$name"
done
# The kit's models have no delays, so behind a routed clock tree a flop whose branch is a few buffers deeper
# would take its neighbour's new value in the same edge. Each register output gets 50 ps.
sed -i -E 's/^(\s*)buf \((QN?), /\1buf #0.05 (\2, /' "$out"/cells/*SEQ*.v

# Planned chain lengths; at the top, bits 0 to 31 are the partitions' chains
plans=("$(dirname "$database")/2_scan_chains.json")
sources=("$out/$level.v")
defines=()
if [ "$level" = hte_top ]; then
  channel_database=${3:?the top needs the stitched partition database}
  plans+=("$(dirname "$channel_database")/2_scan_chains.json")
  cat >"$out/write_channel.tcl" <<TCL
read_db $channel_database
write_verilog $out/hte_channel.v
TCL
  openroad -no_splash -exit "$out/write_channel.tcl" >"$out/write_channel.log" 2>&1 ||
    { echo "SCAN FAIL partition netlist not written"; exit 1; }
  sed -i -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' "$out/hte_channel.v"
  sources+=("$out/hte_channel.v" rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_64x256.sv)
  defines+=(-DHTE_TOP)
fi
lengths=$(python3 - "$level" "${plans[@]}" <<'PY'
import json, sys
level, plans = sys.argv[1], sys.argv[2:]
lengths = {c["index"]: c["length"] for c in json.load(open(plans[0]))["chains"]}
if level == "hte_top":
    for channel in range(4):
        for chain in json.load(open(plans[1]))["chains"]:
            lengths[8 * channel + chain["index"]] = chain["length"]
print(" ".join(f"{index}={length}" for index, length in sorted(lengths.items())))
PY
)
longest=$(tr ' ' '\n' <<<"$lengths" | cut -d= -f2 | sort -n | tail -1)

iverilog -g2012 "${defines[@]}" -o "$out/sim" -s hte_scan_shift_tb tests/scan/hte_scan_shift_tb.v \
  "${sources[@]}" "$out"/cells/*.v 2>"$out/compile.log" ||
  { echo "SCAN FAIL compile, see $out/compile.log"; tail -20 "$out/compile.log"; exit 1; }
(cd "$out" && vvp -n sim +cycles=$((longest + 200)) >shift.log 2>&1) || true
grep -q '^SCAN TRACE' "$out/shift.log" || { echo "SCAN FAIL simulation did not finish"; tail -5 "$out/shift.log"; exit 1; }

# The bad case first: chain 0 taken as one flop longer than planned must fail
first=$(tr ' ' '\n' <<<"$lengths" | grep '^0=' | cut -d= -f2)
bad=$(sed "s/^0=$first /0=$((first + 1)) /" <<<"$lengths ")
if python3 scripts/scan_trace_check.py "$out/scan_trace.txt" $bad >"$out/bad.log"; then
  echo "SCAN FAIL the checker passed a wrong chain length"
  exit 1
fi
echo "with chain 0 one flop too long: $(tail -n 1 "$out/bad.log")"
python3 scripts/scan_trace_check.py "$out/scan_trace.txt" $lengths
