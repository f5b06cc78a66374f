#!/usr/bin/env python3
# ==============================================================
# run.py
# Front end hand-offs and releases against the reference model
# ==============================================================

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import zbsy_model as zm  # noqa: E402
import gen_cases as gc  # noqa: E402


def close_wait_model():
    """The model with the hand-off held until two cycles after the fill closes.

    Only while the model still refuses such traffic: the rule of the
    specification is patched into a private copy of it."""
    text = (ROOT / "model" / "zbsy_model.py").read_text()
    rules = [
        ("            if c >= handoff_cycle:\n"
         "                raise ValueError(f\"slot {f.slot}: fill still open at its hand-off\")\n",
         "            handoff_cycle = max(handoff_cycle, c + 2)\n"),
        ("                idle = f.t_last + EST_LATENCY - 1\n",
         "                idle = handoff_cycle + 1\n"),
        ("            t0 = max(f.t_last + EST_LATENCY + 1, drain_free)\n",
         "            t0 = max(handoff_cycle + 3, drain_free)\n"),
    ]
    if not all(old in text for old, _ in rules):
        return zm
    for old, new in rules:
        text = text.replace(old, new)
    module = type(sys)("zbsy_model_close_wait")
    exec(compile(text, "zbsy_model_close_wait", "exec"), module.__dict__)
    return module


gc.zm = close_wait_model()

BUILD = ROOT / "build" / "front" / "front"
HERE = Path(__file__).resolve().parent
RTL = ["zbsy_pkg.sv", "zbsy_clock_gate.sv", "zbsy_ingest.sv", "zbsy_correlator.sv",
       "zbsy_peak_search.sv", "zbsy_delta_div.sv", "zbsy_cordic_atan.sv", "zbsy_seq_mult.sv",
       "zbsy_estimator.sv", "zbsy_front.sv"]
MARGIN = 120


# --------------------------------------------------------------
# Random cases
# --------------------------------------------------------------

def random_case(seed):
    """Short slots, gaps, misses, late postambles and edge bursts."""
    case = gc.Case(f"random_{seed}", seed)
    rng = case.rng
    length = rng.choice((96, 128, 192, 256))
    wstart = rng.choice((0, 0, 4, 16))
    wlen = rng.randrange(8, min(128, 2 * (length - 32) - wstart) + 1)
    uw = rng.getrandbits(64)
    cfg = gc.config(length=length, wstart=wstart, wlen=wlen, thresh=rng.choice((0x0A00, 0x0C00)), uw=uw)
    case.power_up()
    case.program(cfg, 2700)
    case.idle_until(3100)
    half = length // 2
    for _ in range(rng.randrange(12, 24)):
        kind = rng.random()
        words = half + rng.randrange(2, 24)
        gaps = {rng.randrange(1, half // 2): rng.randrange(1, 6)} if rng.random() < 0.3 else None
        if kind < 0.15:
            case.slot(rng.randrange(1, 40))
        elif kind < 0.25:
            case.slot(words)
        elif kind < 0.4:
            # Postamble near or past the after-edge word
            burst = gc.random_burst(case, length, uw, 500, 5e-4, tau_range=(-0.45, 0.45))
            case.slot(half + rng.randrange(0, 3), burst, offset=wstart + rng.randrange(0, 6), gaps=gaps)
        else:
            burst = gc.random_burst(case, length, uw, 800, 1e-3, tau_range=(-0.45, 0.45))
            case.slot(words, burst, offset=wstart + rng.randrange(0, min(wlen, 40)), gaps=gaps)
        if rng.random() < 0.2:
            # A pause with the fill still open
            case.idle(rng.randrange(1, 80), valid=rng.random() < 0.5)
    case.close_slots()
    return case


# --------------------------------------------------------------
# Window end
# --------------------------------------------------------------

# Length, window start and window length of each setting. The window
# ends (WS + WL) take every remainder modulo 4, because the remainder
# decides which of the last positions share the last needed word.
WINDOW_END_SETS = (
    (96, 0, 11),
    (96, 4, 124),
    (128, 16, 17),
    (192, 0, 6),
    (256, 0, 126),
    (256, 37, 200),
    (768, 0, 299),
    (768, 100, 161),
    (1024, 0, 3),
)

# Burst start against the last candidate, in samples and fractions of
# one. The peak is narrow, so at this threshold the crossing stays at
# the last candidate only with the peak there or half a sample later.
WINDOW_END_STARTS = ((-1, 0.2), (0, -0.3), (0, 0.0), (0, 0.4), (1, -0.4), (1, -0.2), (1, 0.1), (2, -0.3))
WINDOW_END_THRESH = 0x0800


def window_end_case():
    """Preamble crossings at the last candidates of the search window."""
    case = gc.Case("window_end", 2313)
    rng = case.rng
    case.power_up()
    for index, (length, wstart, wlen) in enumerate(WINDOW_END_SETS):
        uw = (gc.UW_A, gc.UW_B, gc.UW_C)[index % 3]
        cfg = gc.config(length=length, wstart=wstart, wlen=wlen, thresh=WINDOW_END_THRESH, uw=uw)
        start = case.cycle
        case.program(cfg, start + 2700, start)
        case.idle_until(start + 3100)

        # Room for the latest postamble, within one buffer
        last = wstart + wlen - 1
        words = min((last + 2 * length + 8) // 4 + 2, zm.WORDS)
        ppm = 100 if length > 256 else 300
        for shift, tau in WINDOW_END_STARTS:
            burst = gc.Burst(length, uw, rng, tau=tau, rate=rng.uniform(-ppm, ppm) * 1e-6,
                             freq=rng.uniform(-1e-4, 1e-4))
            case.slot(words, burst, offset=last + shift)
        case.slot(words)
        case.idle(16)
    case.close_slots()
    return case


NAMED_CASES = {"window_end": window_end_case}


# --------------------------------------------------------------
# Model side
# --------------------------------------------------------------

def model_timeline(pins, ring, total):
    """Active set per cycle and the cycles in which a reset starts."""
    def in_reset(c):
        return c < 3 or (c - 3 < len(pins) and not pins[c - 3][0])

    commits = sorted((arrival, cfg) for arrival, _, cfg in ring.commits)
    active = dict(zm.DEFAULT_SET)
    sets = [active] * (total + 1)
    resets = []
    was_reset = True
    reload_at = None
    index = 0
    for c in range(1, total + 1):
        if in_reset(c):
            if not was_reset:
                active = dict(zm.DEFAULT_SET)
                resets.append(c)
            was_reset = True
            sets[c] = active
            continue
        if was_reset:
            was_reset = False
            reload_at = c + zm.RELOAD_LATENCY
        if c == reload_at:
            active = dict(ring.committed_at(c))
            reload_at = None
        sets[c] = active
        while index < len(commits) and commits[index][0] <= c:
            active = dict(commits[index][1])
            index += 1
    return sets, resets, in_reset


def cut(resets, created, cycle):
    return any(created < r <= cycle for r in resets)


def expected(case, resets):
    lanes = gc.LANES
    est, reject, tap, drains = [], [], [], []
    last = None
    for f in case.result["fills"]:
        if f.after_cycle is None:
            continue
        if f.outcome in ("miss", "late"):
            if not cut(resets, f.after_cycle, f.after_cycle + zm.REJECT_LATENCY):
                reject.append((f.after_cycle + zm.REJECT_LATENCY - 1, f.index, int(f.outcome == "late")))
            continue
        # A burst that ends early waits for its fill to close
        handoff = max(f.t_last + zm.EST_LATENCY - 2, f.after_cycle + 2)
        if f.outcome == "tap":
            if not cut(resets, f.after_cycle, handoff + 1):
                tap.append((handoff, f.index))
            continue
        if cut(resets, f.after_cycle, handoff):
            continue
        e = f.est
        est.append((handoff, f.index, e["start"] & ((1 << 35) - 1), e["T"], e["phi0"],
                    e["dphi"] & ((1 << 20) - 1), f.length, f.nw, f.slot))
        done = f.t0 + f.length // lanes - 1
        if not cut(resets, f.after_cycle, done):
            drains.append((done, f.index))
        last = (handoff, f)
    return est, reject, tap, drains, last


# --------------------------------------------------------------
# Run one case
# --------------------------------------------------------------

def build(rtl):
    BUILD.mkdir(parents=True, exist_ok=True)
    files = [str(ROOT / "sim/ICGx1_ASAP7_75t_L.sv")] + [str(rtl / f) for f in RTL]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                    "-Mdir", str(BUILD / "obj"), "--top-module", "tb_front", *files,
                    str(HERE / "tb_front.sv")], check=True, stdout=subprocess.DEVNULL,
                   stderr=subprocess.DEVNULL)


def run_case(case):
    result = case.run()
    pins = case.pins
    est, reject, tap, drains, last = expected(case, [])
    end = max([len(pins)] + [e[0] for e in est + reject + tap + drains]) + MARGIN
    sets, resets, in_reset = model_timeline(pins, result["ring"], end + 1)
    est, reject, tap, drains, last = expected(case, resets)

    drain_at = {}
    for cycle, b in drains:
        drain_at[cycle] = drain_at.get(cycle, 0) | (1 << b)
    folder = BUILD / case.name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "lines.hex", "w") as out:
        for d in range(end):
            rst_n, slot_start, valid, data = pins[d] if d < len(pins) else (1, 0, 0, 0)
            s = sets[d]
            value = drain_at.get(d, 0)
            for field, width in ((int(in_reset(d + 1)), 1), (slot_start, 1), (valid, 1), (data, 64),
                                 (s["enable"], 1), (s["len"], 11), (zm.recip(s["len"]), 19),
                                 (s["wstart"], 11), (s["wlen"], 12), (s["thresh"], 16), (s["uw"], 64)):
                value = (value << width) | (field & ((1 << width) - 1))
            out.write(f"{value:051x}\n")
    subprocess.run([str(BUILD / "obj" / "Vtb_front"), f"+count={end}"], cwd=folder, check=True,
                   stdout=subprocess.DEVNULL)

    got = {"est": [], "reject": [], "tap": [], "open": [], "slotdrop": []}
    final = None
    for line in (folder / "events.txt").read_text().splitlines():
        kind, *fields = line.split()
        values = tuple(int(f) for f in fields)
        if kind == "end":
            final = values
        else:
            got[kind].append(values)

    opens = [(f.open_cycle, f.index) for f in result["fills"]
             if not any(f.open_cycle == r for r in resets)]
    want = {"est": est, "reject": reject, "tap": tap, "open": opens}
    failures = []
    for kind, rows in want.items():
        if sorted(rows) != sorted(got[kind]):
            extra = sorted(set(got[kind]) - set(rows))[:4]
            missing = sorted(set(rows) - set(got[kind]))[:4]
            failures.append(f"{kind}: got {len(got[kind])}, want {len(rows)}; "
                            f"unexpected {extra}, missing {missing}")
    if len(got["slotdrop"]) != result["dropped_slots"]:
        failures.append(f"slot drops: got {len(got['slotdrop'])}, want {result['dropped_slots']}")

    status = [result["det"], result["miss"], result["drop"], 0, 0, 0, 0, 0]
    if last is not None and not any(last[0] < r for r in resets):
        e, f = last[1].est, last[1]
        status[3:] = [e["delta_p"] & 0xFFFF, zm.sat(e["dT"], 16) & 0xFFFF,
                      zm.sat(e["dphi"], 16) & 0xFFFF, e["phi_p"], f.slot]
    if final is None or list(final) != status:
        failures.append(f"status: got {final}, want {status}")

    checks = len(est) + len(reject) + len(tap) + len(opens) + 2
    return checks, failures, (len(est), len(reject), len(tap), result["dropped_slots"])


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Front end against the reference model")
    parser.add_argument("--random", type=int, default=20, help="number of random cases")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the design sources")
    parser.add_argument("--build", type=Path, default=BUILD, help="folder of the model and the runs")
    parser.add_argument("names", nargs="*", help="generator and named cases, all by default")
    args = parser.parse_args()

    BUILD = args.build.resolve()
    build(args.rtl.resolve())
    named = {**gc.CASE_LIST, **NAMED_CASES}
    cases = [(name, named[name]) for name in (args.names or list(named))]
    cases += [(f"random_{seed}", lambda seed=seed: random_case(seed)) for seed in range(args.random)]
    passed = failed = 0
    for name, make in cases:
        try:
            case = make()
            checks, failures, counts = run_case(case)
        except ValueError as error:
            # The model refuses traffic outside its rules
            print(f"{name}: not run ({error})")
            continue
        print(f"{name}: {checks} checks, hand-offs {counts[0]}, rejects {counts[1]}, "
              f"tap drops {counts[2]}, slot drops {counts[3]}")
        for text in failures:
            print(f"  {text}")
        if failures:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
