#!/usr/bin/env python3
# ==============================================================
# run.py
# Drain unit benches against the reference model
# ==============================================================

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "drain"

sys.path.insert(0, str(ROOT / "model"))
import zbsy_model as model  # noqa: E402

DRAIN_RTL = ["rtl/zbsy_pkg.sv", "rtl/zbsy_drain.sv", "rtl/zbsy_timing_acc.sv",
             "rtl/zbsy_read_seq.sv", "rtl/zbsy_window.sv", "rtl/zbsy_farrow.sv",
             "rtl/zbsy_phase_acc.sv", "rtl/zbsy_sine_rom.sv",
             "rtl/zbsy_derotator.sv", "rtl/zbsy_output.sv"]
SUPPORT_RTL = ["rtl/zbsy_clock_gate.sv", "rtl/zbsy_buffer.sv",
               "sim/fakeram_256x64.sv", "sim/ICGx1_ASAP7_75t_L.sv"]


def signed(value, bits):
    return model.wrap(value, bits)


def build_and_run(bench, lanes, files, folder, count):
    obj = BUILD / f"obj_{bench}_{lanes}"
    cmd = ["verilator", "--binary", "--timing", "--assert", "-O2", "--build-jobs", "4",
           "-Wno-fatal", "-Irtl", "--top-module", bench, "-Mdir", str(obj),
           "-o", bench]
    if lanes:
        cmd.append(f"-GLANES={lanes}")
    cmd += files + [f"tests/unit/drain/{bench}.sv"]
    built = subprocess.run(cmd, cwd=ROOT, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-3000:], built.stderr[-3000:])
        raise RuntimeError(f"{bench}: build failed")
    ran = subprocess.run([str(obj / bench), f"+dir={folder}", f"+count={count}"],
                         cwd=ROOT, capture_output=True, text=True)
    if ran.returncode != 0:
        print(ran.stdout[-3000:], ran.stderr[-3000:])
        raise RuntimeError(f"{bench}: run failed")
    return (folder / "out.hex").read_text().split("\n")


def work_folder(name):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def report(name, errors, checked):
    for line in errors[:10]:
        print(f"  {line}")
    status = "pass" if not errors and checked else "FAIL"
    print(f"{name}: {status}, {checked} values checked, {len(errors)} mismatches")
    return not errors and checked > 0


# --------------------------------------------------------------
# Farrow lane
# --------------------------------------------------------------

def bench_farrow(rng, count):
    folder = work_folder("farrow")
    vectors = []
    for k in range(count):
        # Full-scale corners first, then random
        if k < 64:
            taps = [[rng.choice((-128, 127)) for _ in range(4)] for _ in range(2)]
            mu = rng.choice((0, 1, 511, 512, 1023))
        else:
            taps = [[rng.randint(-128, 127) for _ in range(4)] for _ in range(2)]
            mu = rng.randint(0, 1023)
        vectors.append((taps, mu))
    with open(folder / "stim.hex", "w") as stim:
        for taps, mu in vectors:
            word = 0
            for comp in (1, 0):
                for tap in (3, 2, 1, 0):
                    word = (word << 8) | (taps[comp][tap] & 0xFF)
            stim.write(f"{(word << 10) | mu:019x}\n")
    out = build_and_run("tb_drain_farrow", 0, DRAIN_RTL, folder, count)
    errors = []
    for k, (taps, mu) in enumerate(vectors):
        got = [signed(int(v, 16), 12) for v in out[k + 8].split()]
        want = [model.farrow(*taps[comp], mu) for comp in (0, 1)]
        if got != want:
            errors.append(f"vector {k} taps {taps} mu {mu}: got {got} want {want}")
    return report("farrow", errors, 2 * count)


# --------------------------------------------------------------
# Derotator
# --------------------------------------------------------------

def bench_derotator(rng, count):
    folder = work_folder("derotator")
    vectors = []
    for k in range(count):
        if k < 64:
            y = [rng.choice((-2048, 2047)), rng.choice((-2048, 2047))]
        else:
            y = [rng.randint(-2048, 2047), rng.randint(-2048, 2047)]
        phase = rng.randrange(1 << 24)
        vectors.append((y, phase))
    with open(folder / "stim.hex", "w") as stim:
        for y, phase in vectors:
            sine, cosine = model.sincos(phase)
            word = ((y[1] & 0xFFF) << 36) | ((y[0] & 0xFFF) << 24) \
                | ((sine & 0xFFF) << 12) | (cosine & 0xFFF)
            stim.write(f"{word:012x}\n")
    out = build_and_run("tb_drain_derotator", 0, DRAIN_RTL, folder, count)
    errors = []
    for k, (y, phase) in enumerate(vectors):
        got = tuple(signed(int(v, 16), 10) for v in out[k + 1].split())
        want = model.derotate(y[0], y[1], phase)
        if got != want:
            errors.append(f"vector {k} y {y} phase {phase}: got {got} want {want}")
    return report("derotator", errors, 2 * count)


# --------------------------------------------------------------
# Phase accumulator and sine table
# --------------------------------------------------------------

def bench_phase(rng, lanes, count):
    folder = work_folder(f"phase_{lanes}")
    loads = {}
    cycle = 0
    while cycle < count - 40:
        dphi = rng.randint(-(1 << 17) + 1, (1 << 17) - 1)
        loads[cycle] = (rng.randrange(1 << 24), dphi)
        cycle += rng.randint(5, 300)
    with open(folder / "stim.hex", "w") as stim:
        for cycle in range(count):
            phase, dphi = loads.get(cycle, (rng.randrange(1 << 24), rng.randrange(1 << 20)))
            load = int(cycle in loads)
            stim.write(f"{(load << 44) | (phase << 20) | (dphi & 0xFFFFF):012x}\n")
    out = build_and_run("tb_drain_phase", lanes, DRAIN_RTL, folder, count)
    errors = []
    checked = 0
    starts = sorted(loads)
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else count - 5
        phase0, dphi = loads[start]
        for beat in range(stop - start):
            fields = out[start + 5 + beat].split()
            for lane in range(lanes):
                symbol = lanes * beat + lane
                got = (signed(int(fields[2 * lane], 16), 12),
                       signed(int(fields[2 * lane + 1], 16), 12))
                phase = (phase0 + symbol * dphi) % (1 << 24)
                want = model.sincos(phase)
                checked += 2
                if got != want:
                    errors.append(f"load {start} symbol {symbol} phase {phase}: "
                                  f"got {got} want {want}")
    return report(f"phase, {lanes} lane(s)", errors, checked)


# --------------------------------------------------------------
# Timing accumulator, mu and offsets
# --------------------------------------------------------------

def bench_timing(rng, lanes, count):
    folder = work_folder(f"timing_{lanes}")
    loads = {}
    cycle = 0
    while cycle < count - 40:
        start = rng.randint(-4 << 22, 2000 << 22)
        period = (1 << 23) + rng.randint(-(1 << 16) + 1, (1 << 16) - 1)
        loads[cycle] = (start, period)
        cycle += rng.randint(8, 300)
    with open(folder / "stim.hex", "w") as stim:
        for cycle in range(count):
            start, period = loads.get(cycle, (rng.randrange(1 << 35), rng.randrange(1 << 25)))
            load = int(cycle in loads)
            word = (load << 60) | ((start & ((1 << 35) - 1)) << 25) | period
            stim.write(f"{word:016x}\n")
    out = build_and_run("tb_drain_timing", lanes, DRAIN_RTL, folder, count)
    errors = []
    checked = 0
    starts = sorted(loads)
    for index, load in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else count - 8
        start, period = loads[load]
        for beat in range(stop - load):
            positions = [model.wrap(start + (lanes * beat + lane) * period, 35)
                         for lane in range(lanes)]
            rounded = [model.round_pos(p) for p in positions]
            base = (rounded[0][0] - 1) // 4
            mu_fields = out[load + 7 + beat].split()
            offset_fields = out[load + 6 + beat].split()
            for lane in range(lanes):
                n, mu = rounded[lane]
                want = (mu, n - 1 - 4 * base, n - 1 - 4 * base)
                got = (int(mu_fields[1 + 3 * lane], 16),
                       int(offset_fields[2 + 3 * lane]),
                       int(offset_fields[3 + 3 * lane]))
                checked += 3
                if got != want:
                    errors.append(f"load {load} beat {beat} lane {lane}: "
                                  f"got {got} want {want}")
    return report(f"timing, {lanes} lane(s)", errors, checked)


# --------------------------------------------------------------
# Whole drain with three buffers
# --------------------------------------------------------------

def make_drain(rng, index, lanes):
    length = 2 * rng.randint(48, 512)
    period = (1 << 23) + rng.randint(-(1 << 16) + 1, (1 << 16) - 1)
    for _ in range(1000):
        start = rng.randint(-3 << 22, 24 << 22)
        first_tap = model.round_pos(start)[0] - 1
        end_tap = model.round_pos(start + (length - 1) * period)[0] + 2
        if first_tap >= -4 and end_tap <= 2051:
            break
    else:
        raise RuntimeError("no start found")
    # Shortest fill that still holds the last tap, or a longer one
    nw = max(1, (end_tap - 3 + 3) // 4)
    if rng.random() < 0.4:
        nw = rng.randint(nw, 512)
    nw = min(nw, 512)
    return {"buf": index % 3, "start": start, "T": period,
            "phi0": rng.randrange(1 << 24),
            "dphi": rng.randint(-(1 << 17) + 1, (1 << 17) - 1),
            "L": length, "nw": nw, "slot": rng.randrange(128)}


def sample_at(words, edges, drain, i):
    word, k = i // 4, i % 4
    if word == -1:
        value = edges[2 * drain["buf"]]
    elif word == drain["nw"]:
        value = edges[2 * drain["buf"] + 1]
    else:
        assert 0 <= word < drain["nw"], (i, drain)
        value = words[512 * drain["buf"] + word]
    return model.unpack_word(value)[k]


def drain_beats(words, edges, drain, lanes):
    beats = []
    count = drain["L"] // lanes
    for b in range(count):
        symbols = []
        for j in range(lanes):
            s = lanes * b + j
            n, mu = model.round_pos(model.wrap(drain["start"] + s * drain["T"], 35))
            taps = [sample_at(words, edges, drain, n - 1 + k) for k in range(4)]
            y_i = model.farrow(*(t[0] for t in taps), mu)
            y_q = model.farrow(*(t[1] for t in taps), mu)
            phase = (drain["phi0"] + s * drain["dphi"]) % (1 << 24)
            symbols.append(model.derotate(y_i, y_q, phase))
        tuser = drain["slot"] | (0x80 if b == 0 else 0)
        beats.append((int(b == count - 1), tuser, model.pack_beat(symbols, lanes)))
    return beats


def bench_drain(rng, lanes, drains_wanted):
    folder = work_folder(f"drain_{lanes}")
    words = [rng.randrange(1 << 64) for _ in range(3 * 512)]
    edges = [rng.randrange(1 << 64) for _ in range(6)]

    # Hand-off cycles: free, back to back, or queued behind a running drain.
    # A reset cuts every beat and done pulse after its first cycle.
    drains = []
    resets = []
    reset_cycles = set()
    beats = {}
    done = {}
    prev = None
    waiting = []
    cycle = 20
    for index in range(drains_wanted):
        drain = make_drain(rng, index, lanes)
        if index == drains_wanted // 2:
            at = cycle + rng.randint(20, 400)
            resets.append(at)
            length = rng.randint(1, 3)
            reset_cycles.update(range(at, at + length))
            for late in [c for c in beats if c > at]:
                del beats[late]
            for late in [c for c in done if c > at]:
                del done[late]
            cycle = at + length + rng.randint(0, 5)
            prev = None
            waiting = []
        prev_end = 0 if prev is None else prev["t0"] + prev["L"] // lanes
        mode = rng.choice(("free", "tight", "queue", "queue"))
        if mode == "free":
            cycle = max(cycle, prev_end - 3) + rng.randint(0, 40)
        elif mode == "tight":
            cycle = max(cycle, prev_end - 3 + rng.randint(-2, 1))
        else:
            cycle = cycle + rng.randint(1, 6)
        # At most two hand-offs wait behind the running drain
        waiting = [launch for launch in waiting if launch > cycle]
        if len(waiting) >= 2:
            cycle = waiting[0]
            waiting = waiting[1:]
        t0 = cycle + 3 if prev is None else max(cycle + 3, prev_end)
        if t0 - 3 > cycle:
            waiting.append(t0 - 3)
        drain["h"] = cycle
        drain["t0"] = t0
        drains.append(drain)
        prev = drain
        for b, beat in enumerate(drain_beats(words, edges, drain, lanes)):
            at = t0 + model.BEAT_LATENCY + b
            assert at not in beats
            beats[at] = beat
        at = t0 + drain["L"] // lanes - 1
        done[at] = done.get(at, 0) | (1 << drain["buf"])

    count = max(max(beats), max(done)) + 30
    with open(folder / "words.hex", "w") as f:
        f.write("".join(f"{w:016x}\n" for w in words))
    with open(folder / "edges.hex", "w") as f:
        f.write("".join(f"{w:016x}\n" for w in edges))
    by_cycle = {d["h"]: d for d in drains}
    with open(folder / "stim.hex", "w") as f:
        for cycle in range(count):
            rst = int(cycle in reset_cycles)
            d = by_cycle.get(cycle)
            if d:
                fields = (rst, 1, d["buf"], d["start"], d["T"], d["phi0"], d["dphi"],
                          d["L"], d["nw"], d["slot"])
            else:
                fields = (rst, 0, rng.randrange(4), rng.randrange(1 << 35),
                          rng.randrange(1 << 25), rng.randrange(1 << 24),
                          rng.randrange(1 << 20), rng.randrange(1 << 11),
                          rng.randrange(1 << 10), rng.randrange(1 << 7))
            word = 0
            for value, bits in zip(fields, (1, 1, 2, 35, 25, 24, 20, 11, 10, 7)):
                word = (word << bits) | (value & ((1 << bits) - 1))
            f.write(f"{word:034x}\n")

    out = build_and_run("tb_drain", lanes, DRAIN_RTL + SUPPORT_RTL, folder, count)
    errors = []
    checked = 0
    for cycle in range(count):
        fields = [int(v, 16) for v in out[cycle].split()]
        got_done, valid, last, tuser, data = fields
        want_done = done.get(cycle, 0)
        if cycle in beats:
            want = (1,) + beats[cycle]
        else:
            want = (0, 0, 0, 0)
        checked += 1
        if (valid, last, tuser, data) != want or got_done != want_done:
            errors.append(f"cycle {cycle}: got done {got_done:x} beat "
                          f"{(valid, last, hex(tuser), hex(data))} want done "
                          f"{want_done:x} beat {want[:3] + (hex(want[3]),)}")
    # Coverage of the cases that the sequencer treats apart
    before = sum(model.round_pos(d["start"])[0] - 1 < 0 for d in drains)
    after = sum((model.round_pos(d["start"] + (d["L"] - 1) * d["T"])[0] + 2) // 4
                == d["nw"] for d in drains)
    gapless = sum(1 for a, b in zip(drains, drains[1:])
                  if b["t0"] == a["t0"] + a["L"] // lanes)
    queued = [sum(1 for other in drains if other["h"] <= d["h"] < other["t0"] - 3
                  and not any(other["h"] < at <= d["h"] for at in resets))
              for d in drains]
    print(f"  {len(drains)} drains, {len(beats)} beats, {len(resets)} reset, "
          f"{before} from the before-edge word, {after} into the after-edge word, "
          f"{gapless} without a gap, up to {max(queued)} waiting")
    return report(f"drain, {lanes} lane(s)", errors, checked)


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Drain unit benches")
    parser.add_argument("benches", nargs="*",
                        default=["farrow", "derotator", "phase", "timing", "drain"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drains", type=int, default=24)
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 1])
    args = parser.parse_args()
    rng = random.Random(args.seed)
    results = []
    for bench in args.benches:
        if bench == "farrow":
            results.append(bench_farrow(rng, 20000))
        elif bench == "derotator":
            results.append(bench_derotator(rng, 20000))
        else:
            for lanes in args.lanes:
                if bench == "phase":
                    results.append(bench_phase(rng, lanes, 20000))
                elif bench == "timing":
                    results.append(bench_timing(rng, lanes, 20000))
                elif bench == "drain":
                    results.append(bench_drain(rng, lanes, args.drains))
                else:
                    parser.error(f"unknown bench {bench}")
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
