#!/usr/bin/env bash
# ==============================================================
# run.sh
# Builds and runs the 256x128 buffer testbench
# ==============================================================

set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
work=$root/build/unit/buffer_w128

# Another copy of the design, another build folder
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)   rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) work=$2; shift 2 ;;
    *)       break ;;
  esac
done
name=${1:-all}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

# The bench's SRAM model, not the released one. A run takes well under a
# second, so the model is compiled without optimization, which halves the
# build.
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -I"$rtl" "$rtl/zbsy_pkg.sv" "$rtl/zbsy_clock_gate.sv" "$rtl/w128/zbsy_buffer.sv" \
  "$rtl/zbsy_read_seq.sv" "$rtl/zbsy_window.sv" \
  tests/unit/sram/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_L.sv \
  tests/unit/buffer_w128/tb_buffer_w128.sv --top-module tb_buffer_w128 -Mdir "$work" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "buffer_w128: build failed"
  exit 2
fi

# One case or all
"$work/Vtb_buffer_w128" "+case=$name" | tee "$work/run.log"
grep -q '^buffer_w128: [1-9][0-9]* passed, 0 failed$' "$work/run.log"
