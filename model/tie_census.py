#!/usr/bin/env python3
# ==============================================================
# tie_census.py
# How often a tie of the arctangent's rounding decides the phase
# ==============================================================

"""Counts the CORDIC inputs whose phase changes when the ties of one
operand and sign round toward zero instead of away from it
(specification, section 5.2): for random phases at two correlation
magnitudes, for the distinct inputs that the committed cases give the
CORDIC, and for the vectors of the divider and arctangent unit bench."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "front_arith"))
import gen_cases  # noqa: E402
import zbsy_model as zm  # noqa: E402

KINDS = (("y", -1), ("y", 1), ("x", 1))


def decided(pairs):
    """Inputs among `pairs` that each kind of tie decides."""
    counts = {}
    for value, sign in KINDS:
        counts[(value, sign)] = sum(
            1 for c_i, c_q in pairs
            if gen_cases.atan_ties_toward_zero(c_i, c_q, sign, value) != zm.cordic_atan(c_i, c_q))
    return counts


def line(label, total, counts):
    if total == 0:
        print(f"{label}: no CORDIC input")
        return
    parts = ", ".join(f"{value.upper()} {'<' if sign < 0 else '>'} 0: {counts[(value, sign)]}"
                      f" ({100.0 * counts[(value, sign)] / total:.3f}%)" for value, sign in KINDS)
    print(f"{label}: {total} inputs; decided by ties of {parts}")


def random_phases(magnitude, count, rng):
    pairs = []
    for _ in range(count):
        angle = rng.uniform(0, 2 * math.pi)
        radius = magnitude * rng.uniform(0.9, 1.1)
        pairs.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))
    return pairs


def case_inputs(folder):
    """Distinct CORDIC inputs of one committed case, by the model."""
    seen = set()
    saved = zm.cordic_atan

    def record(c_i, c_q):
        seen.add((c_i, c_q))
        return saved(c_i, c_q)

    zm.cordic_atan = record
    try:
        gen_cases.check_folder(folder)
    finally:
        zm.cordic_atan = saved
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--count", type=int, default=100000, help="random phases per magnitude")
    parser.add_argument("cases", nargs="*", help="committed cases, all by default")
    args = parser.parse_args()

    rng = random.Random(3)
    for magnitude in (620, 3000):
        line(f"|c| within 10% of {magnitude}", args.count, decided(random_phases(magnitude, args.count, rng)))

    import run as unit_bench
    vectors = [(a + b, a - b) for _, a, b in unit_bench.vectors(random.Random(7))]
    line("unit bench vectors", len(vectors), decided(vectors))

    folders = sorted(p for p in (ROOT / "tests" / "cases").iterdir() if p.is_dir())
    names = args.cases or [p.name for p in folders]
    locked = set()
    for name in names:
        inputs = case_inputs(ROOT / "tests" / "cases" / name)
        line(f"case {name}", len(inputs), decided(sorted(inputs)))
        if name not in ("cordic_ties", "saturate_miss", "saturate_det"):
            locked |= inputs
    if not args.cases:
        line("the twelve locked runs together", len(locked), decided(sorted(locked)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
