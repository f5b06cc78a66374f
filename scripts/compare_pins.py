#!/usr/bin/env python3
# ==============================================================
# compare_pins.py
# Compares the pin shapes of two LEF views
# ==============================================================

import argparse
import sys


def pin_shapes(path):
    shapes = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            shapes[name] = set()
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            shapes[name].add((layer, tuple(round(float(v), 4) for v in words[1:5])))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Lists pins whose shapes differ between two LEF views")
    parser.add_argument("reference")
    parser.add_argument("built")
    args = parser.parse_args()

    old = pin_shapes(args.reference)
    new = pin_shapes(args.built)
    if not old or not new:
        sys.exit("compare_pins: no pins read")
    missing = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    moved = sorted(p for p in set(old) & set(new) if old[p] != new[p])
    print(f"pins {len(old)} in the reference, {len(new)} built: "
          f"{len(missing)} missing, {len(added)} added, {len(moved)} moved")
    for kind, names in (("missing", missing), ("added", added), ("moved", moved)):
        for pin in names:
            print(f"{kind} {pin}")
    return 1 if missing or added or moved else 0


if __name__ == "__main__":
    sys.exit(main())
