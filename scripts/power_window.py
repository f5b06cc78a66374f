#!/usr/bin/env python3
# ==============================================================
# power_window.py
# Sustained stretch of the workload case, in picoseconds
# ==============================================================

"""Print the clk period in ns, then the stretch of a case in which both a
fill and a drain run in every cycle, from the first output beat to the
end of the last slot's fill: its edge times in the testbench in ps, its
first and last cycle, the case's length in cycles, then its slots, the
cycles of its first slot and its symbols."""

import argparse
import json
import sys
from pathlib import Path

WORDS = 512


def hex_lines(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder, such as tests/cases/workload")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    clocks = json.loads(Path(args.design).read_text())["clocks"]
    period_ns = next(clock["period_ns"] for clock in clocks if clock["port"] == "clk")
    period_ps = round(period_ns * 1000)

    # A case that repeats a block of lines holds more than it lists
    info = hex_lines(Path(args.case) / "info.hex")
    if len(info) > 3:
        sys.exit(f"power_window: {args.case} repeats a block of lines, which is not unfolded here")

    # Stimulus line bits: 67 rst_n, 65 slot_start, 64 smp_tvalid
    stim = hex_lines(Path(args.case) / "stim.hex")
    starts = [line for line, word in enumerate(stim) if word >> 64 & 3 == 3]
    beats = [word >> 51 & 0xFFFFFFFF for word in hex_lines(Path(args.case) / "expect.hex")]
    beats = [cycle for cycle in beats if cycle != 0xFFFFFFFF]
    if not starts or not beats:
        sys.exit(f"power_window: {args.case} holds no slot or no beat")

    accepted = [line for line in range(starts[-1], len(stim)) if stim[line] >> 64 & 1]
    if len(accepted) < WORDS:
        sys.exit(f"power_window: the last slot of {args.case} holds fewer than {WORDS} words")
    first, last = beats[0], accepted[WORDS - 1] + 1
    if not starts[0] < first < last:
        sys.exit(f"power_window: no cycle of {args.case} both fills and drains")

    # The testbench's clk rises for the first time after the low half
    def edge(cycle):
        return period_ps - period_ps // 2 + cycle * period_ps

    print(f"{period_ns} {edge(first)} {edge(last)} {first} {last} {info[0]} "
          f"{len(starts)} {starts[1] - starts[0] if len(starts) > 1 else WORDS} {info[2]}")


if __name__ == "__main__":
    main()
