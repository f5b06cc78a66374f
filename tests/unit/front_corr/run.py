#!/usr/bin/env python3
# ==============================================================
# run.py
# Correlation and magnitude against the reference model
# ==============================================================

import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import zbsy_model as zm  # noqa: E402

BUILD = ROOT / "build" / "front" / "corr"
LINES = 6000


def stream(rng):
    """Pin lines and the unique word in effect for each valid word."""
    lines = []
    words = []
    uw_now = zm.DEFAULT_SET["uw"]
    for v in range(LINES):
        valid = rng.random() < 0.85
        slot = valid and rng.random() < 0.02
        uw = rng.getrandbits(64)
        if rng.random() < 0.3:
            # Strong samples with mixed rails
            samples = [(rng.choice((-128, 127, rng.randrange(-128, 128))),
                        rng.choice((-128, 127, rng.randrange(-128, 128)))) for _ in range(4)]
        else:
            samples = [(rng.randrange(-40, 41), rng.randrange(-40, 41)) for _ in range(4)]
        data = zm.pack_word(samples)
        lines.append((valid, slot, uw, data))
        if valid:
            words.append((samples, uw_now))
            if slot:
                uw_now = uw
    return lines, words


def main():
    rng = random.Random(11)
    lines, words = stream(rng)
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "lines.hex", "w") as out:
        for valid, slot, uw, data in lines:
            out.write(f"{(valid << 129) | (slot << 128) | (uw << 64) | data:033x}\n")
    here = Path(__file__).resolve().parent
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                    "-Mdir", str(BUILD / "obj"), "--top-module", "tb_front_corr",
                    str(ROOT / "rtl/zbsy_pkg.sv"), str(ROOT / "sim/ICGx1_ASAP7_75t_L.sv"),
                    str(ROOT / "rtl/zbsy_clock_gate.sv"), str(ROOT / "rtl/zbsy_correlator.sv"),
                    str(here / "tb_front_corr.sv")], check=True, stdout=subprocess.DEVNULL,
                   stderr=subprocess.DEVNULL)
    subprocess.run([str(BUILD / "obj" / "Vtb_front_corr"), f"+count={LINES}"], cwd=BUILD,
                   check=True, stdout=subprocess.DEVNULL)

    results = [line.split() for line in (BUILD / "results.txt").read_text().splitlines()]
    befores = [int(line, 16) for line in (BUILD / "before.txt").read_text().splitlines()]
    samples = [(0, 0)] * 4
    for word, _ in words:
        samples.extend(word)
    passed = failed = 0
    if len(results) != len(words):
        failed += 1
        print(f"{len(results)} outputs for {len(words)} words")
    for w, (fields, got_before, (_, uw)) in enumerate(zip(results, befores, words)):
        ok = got_before == zm.pack_word(samples[4 * w:4 * w + 4])
        # The first 15 words still hold history from before the reset
        for r in range(4 if w >= 16 else 0):
            n = 4 * w + 4 - 62 + r
            c_i, c_q = zm.corr(samples, uw, n)
            want = (zm.mag(c_i, c_q), (c_i + c_q) // 2, (c_i - c_q) // 2)
            got = tuple(int(f) for f in fields[3 * r:3 * r + 3])
            if got != want:
                ok = False
                if failed < 10:
                    print(f"word {w} position {r}: {got}, want {want}")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
