#!/bin/sh
# Build and run the hte_channel unit testbench. RTL_DIR points at another copy of rtl/.
set -eu

cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/channel/unit}

files=""
for name in $(python3 flow/scripts/design_files.py designs/hte_channel.json); do
  file="$rtl_dir/$(basename "$name")"
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
  files="$files $file"
done

rm -rf "$out"
mkdir -p "$out"

# Loops stay rolled and the C++ is built without optimization, because the testbench's lane
# loops otherwise unroll into a build of about a minute for a run of a fraction of a second.
if ! verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module hte_channel_tb --Mdir "$out" -o hte_channel_tb \
  tests/unit/ICGx1_ASAP7_75t_R.sv $files tests/unit/hte_channel_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL: build"
  exit 1
fi

"$out/hte_channel_tb" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
if grep -q '^PASS$' "$out/run.log"; then
  exit 0
fi
echo "FAIL: hte_channel unit testbench"
exit 1
