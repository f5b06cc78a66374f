#!/usr/bin/env bash
# ==============================================================
# run.sh
# Builds and runs the buffer comparison bench
# ==============================================================

set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
work=$root/build/unit/buffer_compare/run

# Another copy of the design, another build folder; the rest goes to
# the bench as plusargs (+cycles=N, +seed=N)
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)   rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) work=$2; shift 2 ;;
    *)       break ;;
  esac
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

# Both buffers are modules named zbsy_buffer, so the derivative is
# compiled from a copy renamed zbsy_buffer_w128
sed 's/^module zbsy_buffer (/module zbsy_buffer_w128 (/' "$rtl/w128/zbsy_buffer.sv" > "$work/zbsy_buffer_w128.sv"
if [ "$(grep -c '^module zbsy_buffer_w128 ($' "$work/zbsy_buffer_w128.sv")" != 1 ] \
   || grep -q '^module zbsy_buffer (' "$work/zbsy_buffer_w128.sv"; then
  echo "buffer_compare: the module line of $rtl/w128/zbsy_buffer.sv was not renamed"
  exit 2
fi

# The bench's SRAM models, which read defined words where the released
# ones read X
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  "$rtl/zbsy_clock_gate.sv" "$rtl/zbsy_buffer.sv" "$work/zbsy_buffer_w128.sv" \
  tests/unit/sram/fakeram_256x64.sv tests/unit/sram/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.sv \
  tests/unit/buffer_compare/tb_buffer_compare.sv --top-module tb_buffer_compare \
  -Mdir "$work/obj" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "buffer_compare: build failed"
  exit 2
fi

"$work/obj/Vtb_buffer_compare" "$@" | tee "$work/run.log"
grep -q '^buffer_compare: PASS$' "$work/run.log"
