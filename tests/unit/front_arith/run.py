#!/usr/bin/env python3
# ==============================================================
# run.py
# Delta and arctangent against the reference model
# ==============================================================

import argparse
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import gen_cases  # noqa: E402
import zbsy_model as zm  # noqa: E402

BUILD = ROOT / "build" / "front" / "arith"
COUNT = 20000


def vectors(rng):
    cases = []
    for v in range(COUNT):
        kind = v % 4
        if kind == 0:
            mags = [rng.randrange(65536) for _ in range(3)]
        elif kind == 1:
            peak = rng.randrange(1, 32769)
            mags = [rng.randrange(peak + 1), peak, rng.randrange(peak + 1)]
        elif kind == 2:
            peak = rng.randrange(32769)
            mags = [max(0, peak - rng.randrange(4)), peak, max(0, peak - rng.randrange(4))]
        else:
            mags = [rng.randrange(40000, 65536), 65535, rng.randrange(40000, 65536)]
        if v < 8:
            a, b = [(4096, 4096), (-4096, -4096), (4096, -4096), (-4096, 4096),
                    (0, 0), (-1, 0), (0, -1), (-4096, 0)][v]
        elif kind == 3:
            a, b = rng.randrange(-8, 9), rng.randrange(-8, 9)
        else:
            a, b = rng.randrange(-4096, 4097), rng.randrange(-4096, 4097)
        cases.append((mags, a, b))
    return cases


def tie_census(cases):
    """Vectors whose phase changes when the ties of rnd(Y, i) of one sign
    of Y round toward zero (specification, section 5.2), by sign."""
    census = {}
    for sign in (-1, 1):
        census[sign] = sum(1 for _, a, b in cases
                           if gen_cases.atan_ties_toward_zero(a + b, a - b, sign) != zm.cordic_atan(a + b, a - b))
    return census


def main():
    parser = argparse.ArgumentParser(description="Divider and arctangent against the reference model")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the design sources")
    parser.add_argument("--build", type=Path, default=BUILD, help="folder of the vectors and the run")
    parser.add_argument("--sim", default="verilator", help="simulator command that builds the bench")
    args = parser.parse_args()
    build = args.build.resolve()

    rng = random.Random(7)
    cases = vectors(rng)
    census = tie_census(cases)
    build.mkdir(parents=True, exist_ok=True)
    with open(build / "vectors.hex", "w") as out:
        for mags, a, b in cases:
            value = (mags[0] << 60) | (mags[1] << 44) | (mags[2] << 28) | ((a & 0x3FFF) << 14) | (b & 0x3FFF)
            out.write(f"{value:019x}\n")
    here = Path(__file__).resolve().parent
    subprocess.run(shlex.split(args.sim) + ["--binary", "--timing", "-Wno-fatal", "-j", "4",
                   "-Mdir", str(build / "obj"), "--top-module", "tb_front_arith",
                   str(args.rtl / "zbsy_delta_div.sv"), str(args.rtl / "zbsy_cordic_atan.sv"),
                   str(here / "tb_front_arith.sv")], check=True, stdout=subprocess.DEVNULL,
                   stderr=subprocess.DEVNULL)
    (build / "results.txt").unlink(missing_ok=True)
    subprocess.run([str(build / "obj" / "Vtb_front_arith"), f"+count={COUNT}"], cwd=build, check=True,
                   stdout=subprocess.DEVNULL)
    passed = failed = 0
    latencies = set()
    lines = (build / "results.txt").read_text().split("\n")
    for (mags, a, b), line in zip(cases, lines):
        delta, phase, div_at, cordic_at = (int(f) for f in line.split())
        want_delta = zm.delta(*mags)
        want_phase = zm.cordic_atan(a + b, a - b)
        latencies.add((div_at, cordic_at))
        if delta == want_delta and phase == want_phase:
            passed += 1
        else:
            failed += 1
            if failed <= 10:
                print(f"mags {mags} c ({a + b}, {a - b}): delta {delta} want {want_delta}, "
                      f"phase {phase} want {want_phase}")
    if len(lines) - 1 != len(cases):
        failed += 1
        print(f"{len(lines) - 1} results for {len(cases)} vectors")
    print(f"latency (divider, CORDIC): {sorted(latencies)}")
    print(f"tie rule of rnd(Y, i) decides the phase of {census[-1]} vectors for Y < 0 "
          f"and {census[1]} for Y > 0")
    if min(census.values()) == 0:
        failed += 1
        print("the vectors leave a sign of the tie rule unchecked")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
