#!/usr/bin/env python3
# ==============================================================
# side_density.py
# Standard-cell area and density west of, inside and east of the
# SRAM band of a placed or routed DEF
# ==============================================================

# Usage: side_density.py LAYOUT.def MACRO_MASTER CELL.lef [CELL.lef ...]
#
# The band is the x extent of the macros and of the placement blockages
# (the through-bus bands span it). Each side's density is its cell
# area over the area of its rows, which the floorplan cuts at the
# macros, their halos and the placement blockages. Fill cells are left
# out; taps, tie cells and every other cell count. A cell counts on the
# side of its centre. The script stops when the DEF holds no macro of
# the master or no row, or a cell's master is in no LEF.

import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            m = re.match(r"\s*MACRO\s+(\S+)", line)
            if m:
                name = m.group(1)
                continue
            m = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
                name = None
    return sizes


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main(def_path, master, lefs):
    sizes = lef_sizes(lefs)
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / dbu, int(y) / dbu, int(nx), float(sx) / dbu)
            for x, y, nx, sx in re.findall(
                r"\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)]
    if not rows:
        sys.exit("side_density: the DEF holds no row")
    row_h = 0.27
    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    cells = []
    for m in re.finditer(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", comps):
        inst, cell, x, y, orient = m.group(1), m.group(2), int(m.group(3)) / dbu, int(m.group(4)) / dbu, m.group(5)
        if cell not in sizes:
            sys.exit(f"side_density: no LEF holds {cell}")
        w, h = sizes[cell]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if cell == master:
            macros.append((x, y, x + w, y + h))
        elif not cell.startswith("FILLER"):
            cells.append((x + w / 2, w * h))
    if not macros:
        sys.exit(f"side_density: the DEF holds no {master}")
    blocks = []
    if "\nBLOCKAGES" in text:
        part = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for m in re.finditer(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part):
            blocks.append(tuple(int(v) / dbu for v in m.groups()))
    band0 = min(b[0] for b in macros + blocks)
    band1 = max(b[2] for b in macros + blocks)
    core0 = min(r[0] for r in rows)
    core1 = max(r[0] + r[2] * r[3] for r in rows)
    sides = {"west": (core0, band0), "band": (band0, band1), "east": (band1, core1)}
    print(f"band x {band0:.3f} to {band1:.3f} um, core x {core0:.3f} to {core1:.3f} um")
    print(f"{'side':6} {'x0':>8} {'x1':>8} {'cells um2':>10} {'rows um2':>10} {'density':>8}")
    total = 0.0
    for side, (x0, x1) in sides.items():
        area = sum(a for cx, a in cells if x0 <= cx < x1 or (side == "east" and cx == x1))
        free = 0.0
        for rx, ry, nx, sx in rows:
            free += overlap(rx, rx + nx * sx, x0, x1) * row_h
        total += area
        print(f"{side:6} {x0:8.3f} {x1:8.3f} {area:10.1f} {free:10.1f} {100 * area / free:7.1f}%")
    print(f"all cells {total:.1f} um2")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__ or "usage: side_density.py LAYOUT.def MACRO_MASTER CELL.lef [CELL.lef ...]")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
