#!/usr/bin/env python3
# ==============================================================
# edge_usage.py
# Signal wire beside SRAM pin edges or in bands, by layer
# ==============================================================

# Usage: edge_usage.py ROUTED.def east|west|north|bands DEPTH_UM MASTER
# bands: the placement blockages of the DEF (the through-bus bands);
# DEPTH_UM is then unused

import re, sys
from collections import defaultdict

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}

def main(path, side, depth, master):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for m in re.finditer(r"- (\S+) " + master + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", comps):
        x, y, o = int(m.group(2)) / dbu, int(m.group(3)) / dbu, m.group(4)
        size = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0)}[master]
        w, h = (size[1], size[0]) if o in ("W", "E", "FW", "FE") else size
        macros.append((m.group(1), x, y, w, h))
    windows = []
    if side == "bands":
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for k, m in enumerate(re.finditer(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages)):
            x0, y0, x1, y1 = (int(v) / dbu for v in m.groups())
            windows.append((f"band{k}", x0, y0, x1, y1))
        if not windows:
            sys.exit("edge_usage: the DEF has no placement blockage")
    for name, x, y, w, h in (macros if side != "bands" else []):
        if side == "east":
            windows.append((name, x + w, y, x + w + depth, y + h))
        elif side == "west":
            windows.append((name, x - depth, y, x, y + h))
        elif side == "north":
            windows.append((name, x, y + h, x + w, y + h + depth))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    length = [defaultdict(float) for _ in windows]
    for stmt in nets.split(";"):
        tokens = stmt.replace("(", " ( ").replace(")", " ) ").split()
        layer = None
        last = None
        i = 0
        while i < len(tokens):
            t = tokens[i]
            if t in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[i + 1]
                last = None
                i += 2
                continue
            if t == "(" and layer:
                x = tokens[i + 1]; y = tokens[i + 2]
                j = i + 3
                while tokens[j] != ")":
                    j += 1
                px = last[0] if x == "*" else int(x) / dbu
                py = last[1] if y == "*" else int(y) / dbu
                if last is not None and layer in PITCH:
                    for k, (_, x0, y0, x1, y1) in enumerate(windows):
                        if last[1] == py and y0 <= py <= y1:
                            a, b = sorted((last[0], px))
                            length[k][layer] += max(0.0, min(b, x1) - max(a, x0))
                        elif last[0] == px and x0 <= px <= x1:
                            a, b = sorted((last[1], py))
                            length[k][layer] += max(0.0, min(b, y1) - max(a, y0))
                last = (px, py)
                i = j + 1
                continue
            if layer and t not in ("+", "SHIELD", "RECT", "VIRTUAL", "MASK", "TAPER", "STYLE", "USE"):
                if not t.startswith("(") and not t.lstrip("-").isdigit() and last is not None and t != ")":
                    layer = None  # a via: the next points are on another layer
            i += 1
    print(f"{'window':40s} " + " ".join(f"{l:>6s}" for l in PITCH) + "   all")
    for (name, x0, y0, x1, y1), used in zip(windows, length):
        cells = []
        total_used = total_cap = 0.0
        for l, p in PITCH.items():
            cap = ((y1 - y0) / p) * (x1 - x0) if l in HORIZONTAL else ((x1 - x0) / p) * (y1 - y0)
            cells.append(f"{100 * used[l] / cap:5.1f}%")
            total_used += used[l]; total_cap += cap
        print(f"{name + f' {side} {x0:.1f},{y0:.1f}-{x1:.1f},{y1:.1f}':40s} " + " ".join(cells) + f" {100 * total_used / total_cap:5.1f}%")

main(sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4])
