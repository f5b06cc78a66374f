#!/usr/bin/env python3
# ==============================================================
# compare_lef.py
# Footprint, pins and obstructions of two block views
# ==============================================================

import argparse
import re
import sys


def read_view(path):
    size = None
    pins = {}
    obstruction = []
    section = None
    pin = None
    layer = None
    for raw in open(path):
        line = raw.strip()
        words = line.rstrip(" ;").split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = (layer, tuple(round(float(value), 4) for value in words[1:5]))
            if section == "pin":
                pins[pin]["shapes"].append(shape)
            elif section == "obs":
                obstruction.append(shape)
    if size is None:
        sys.exit(f"compare_lef: no SIZE in {path}")
    return size, pins, sorted(obstruction)


def main():
    parser = argparse.ArgumentParser(description="Compare two block LEF views")
    parser.add_argument("reference")
    parser.add_argument("view")
    parser.add_argument("--names", nargs=2, default=["reference", "view"])
    args = parser.parse_args()

    size_a, pins_a, obs_a = read_view(args.reference)
    size_b, pins_b, obs_b = read_view(args.view)
    old, new = args.names
    differences = []

    if size_a != size_b:
        differences.append(f"size {size_a[0]} x {size_a[1]} in {old}, {size_b[0]} x {size_b[1]} in {new}")
    for name in sorted(set(pins_a) - set(pins_b)):
        differences.append(f"pin {name} only in {old}")
    for name in sorted(set(pins_b) - set(pins_a)):
        differences.append(f"pin {name} only in {new}")
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                differences.append(f"pin {name} {key} {a[key]} in {old}, {b[key]} in {new}")
        if sorted(a["shapes"]) != sorted(b["shapes"]):
            differences.append(f"pin {name} shapes differ ({len(a['shapes'])} in {old}, "
                               f"{len(b['shapes'])} in {new})")
    if obs_a != obs_b:
        layers_a = sorted({layer for layer, _ in obs_a})
        layers_b = sorted({layer for layer, _ in obs_b})
        differences.append(f"obstructions differ: layers {' '.join(layers_a)} in {old}, "
                           f"{' '.join(layers_b)} in {new}")

    print(f"size {size_b[0]} x {size_b[1]}, {len(pins_b)} pins, {len(obs_b)} obstruction shapes in {new}")
    for line in differences:
        print(f"difference: {line}")
    print(f"compare_lef: {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
