#!/usr/bin/env bash
# Builds and runs the read path unit bench at DEPTH 6 and 4; exits non-zero on any failure
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${READ_PATH_RTL:-$root/rtl}
out=${READ_PATH_OUT:-$root/build/readpath}

sources=(
  "$rtl_dir/hte_sync.sv"
  "$rtl_dir/hte_reset_sync.sv"
  "$rtl_dir/hte_capture.sv"
  "$rtl_dir/hte_elastic_buffer.sv"
  "$rtl_dir/hte_deskew.sv"
  "$root/tests/unit/hte_read_path_tb.sv"
)

build() {
  local depth=$1
  local obj="$out/depth$depth"
  mkdir -p "$obj"
  verilator --binary --timing -j 2 -Wno-ZERODLY --x-assign unique --x-initial unique \
    --timescale 1ps/1ps -GDEPTH="$depth" --top-module hte_read_path_tb -Mdir "$obj" -o sim \
    "${sources[@]}" > "$obj/build.log" 2>&1
}

# Both depths build side by side, two compile jobs each
build 6 & six=$!
build 4 & four=$!
failed=0
wait "$six" || { echo "DEPTH 6: build failed, see $out/depth6/build.log"; failed=1; }
wait "$four" || { echo "DEPTH 4: build failed, see $out/depth4/build.log"; failed=1; }
[ "$failed" -eq 0 ] || exit 1

status=0
for depth in 6 4; do
  obj="$out/depth$depth"

  # Random initial state, so that nothing leans on flops starting at zero
  set +e
  "$obj/sim" +verilator+rand+reset+2 +verilator+seed+11 > "$obj/run.log" 2>&1
  code=$?
  set -e
  grep -E "ERROR|^scene|^pairs|^residency|^worst|^BENCH" "$obj/run.log" | head -n 40 | sed "s/^/DEPTH $depth: /"
  if [ "$code" -ne 0 ] || ! grep -q "^BENCH PASS" "$obj/run.log"; then
    status=1
  fi
done
exit "$status"
