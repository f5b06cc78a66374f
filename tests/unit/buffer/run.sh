#!/usr/bin/env bash
# ==============================================================
# run.sh
# Builds and runs the sample buffer testbench
# ==============================================================

set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit/buffer
mkdir -p "$work"
cd "$root"

# The check task widens its operands to one width
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -Irtl rtl/zbsy_pkg.sv rtl/zbsy_clock_gate.sv rtl/zbsy_buffer.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_L.sv \
  tests/unit/buffer/tb_buffer.sv --top-module tb_buffer -Mdir "$work" > "$work/build.log"

"$work/Vtb_buffer" | tee "$work/run.log"
grep -q ' 0 failed' "$work/run.log"
