#!/usr/bin/env bash
# ==============================================================
# run.sh
# Builds and runs the configuration crossing testbench
# ==============================================================

set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit/config
mkdir -p "$work"
cd "$root"

# The check task widens its operands to one width
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -Irtl rtl/zbsy_pkg.sv rtl/zbsy_sync2.sv rtl/zbsy_reset_sync.sv rtl/zbsy_revision.sv rtl/zbsy_ring.sv sim/TIEHIx1_ASAP7_75t_L.sv sim/TIELOx1_ASAP7_75t_L.sv rtl/zbsy_recip.sv rtl/zbsy_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv rtl/zbsy_config.sv \
  tests/unit/config/tb_config.sv --top-module tb_config -Mdir "$work" > "$work/build.log"

"$work/Vtb_config" | tee "$work/run.log"
grep -q ' 0 failed' "$work/run.log"
