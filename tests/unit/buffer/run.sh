#!/usr/bin/env bash
# ==============================================================
# run.sh
# Builds and runs the sample buffer testbench
# ==============================================================

set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
work=$root/build/unit/buffer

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

# The check task widens its operands to one width
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -I"$rtl" "$rtl/zbsy_pkg.sv" "$rtl/zbsy_clock_gate.sv" "$rtl/zbsy_buffer.sv" \
  tests/unit/sram/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_L.sv \
  tests/unit/buffer/tb_buffer.sv --top-module tb_buffer -Mdir "$work" > "$work/build.log" 2>&1; then
  tail -5 "$work/build.log"
  echo "buffer: build failed"
  exit 2
fi

# Case basic, gates or all
"$work/Vtb_buffer" "+case=$name" | tee "$work/run.log"
grep -q '^buffer: [1-9][0-9]* passed, 0 failed$' "$work/run.log"
