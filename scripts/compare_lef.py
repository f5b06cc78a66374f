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


# --------------------------------------------------------------
# Allowed differences
# --------------------------------------------------------------

ALLOWED = ("size", "obstruction_extent", "east_pin_x", "north_pin_x", "supply_cut")


class Outlines:
    """The reference's and the view's die, and the moves between them"""

    def __init__(self, size_a, size_b):
        self.width_a, self.height_a = (round(float(v), 4) for v in size_a)
        self.width_b, self.height_b = (round(float(v), 4) for v in size_b)
        self.move = round(self.width_b - self.width_a, 4)

    def edge(self, pin):
        boxes = [box for _, box in pin["shapes"]]
        if pin["use"] in ("POWER", "GROUND"):
            return "supply"
        if boxes and all(b[2] == self.width_a for b in boxes):
            return "east"
        if boxes and all(b[3] == self.height_a for b in boxes) and all(b[0] > 0 for b in boxes):
            return "north"
        return None

    def moved_east(self, shapes):
        return sorted((layer, (round(x1 + self.move, 4), y1, round(x2 + self.move, 4), y2))
                      for layer, (x1, y1, x2, y2) in shapes)

    def inside(self, shapes):
        return sorted((layer, b) for layer, b in shapes if b[2] <= self.width_b and b[3] <= self.height_b)

    def stretched(self, shapes):
        def x(v):
            return self.width_b if v == self.width_a else v

        def y(v):
            return self.height_b if v == self.height_a else v
        return sorted((layer, (x(x1), y(y1), x(x2), y(y2))) for layer, (x1, y1, x2, y2) in shapes)


def without_x(shapes):
    return sorted((layer, y1, y2, round(x2 - x1, 4)) for layer, (x1, y1, x2, y2) in shapes)


def pin_allowed(outlines, allow, a, b):
    """Name of the allowed difference that explains a pin's new shapes"""
    edge = outlines.edge(a)
    if edge == "east" and "east_pin_x" in allow and outlines.moved_east(a["shapes"]) == sorted(b["shapes"]):
        return "east_pin_x"
    if edge == "north" and "north_pin_x" in allow and without_x(a["shapes"]) == without_x(b["shapes"]):
        return "north_pin_x"
    if edge == "supply" and "supply_cut" in allow and outlines.inside(a["shapes"]) == sorted(b["shapes"]):
        return "supply_cut"
    return None


def compare_allowing(args, view_a, view_b):
    size_a, pins_a, obs_a = view_a
    size_b, pins_b, obs_b = view_b
    old, new = args.names
    outlines = Outlines(size_a, size_b)
    differences = []
    allowed = {}

    if size_a != size_b:
        line = f"{size_a[0]} x {size_a[1]} in {old}, {size_b[0]} x {size_b[1]} in {new}"
        (allowed.setdefault("size", []) if "size" in args.allow else differences).append(line)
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
            kind = pin_allowed(outlines, args.allow, a, b)
            if kind:
                allowed.setdefault(kind, []).append(f"{name} {len(a['shapes'])} to {len(b['shapes'])} shapes")
            else:
                differences.append(f"pin {name} shapes differ ({len(a['shapes'])} in {old}, "
                                   f"{len(b['shapes'])} in {new})")
    if obs_a != obs_b:
        if "obstruction_extent" in args.allow and outlines.stretched(obs_a) == obs_b:
            allowed["obstruction_extent"] = [f"{len(obs_b)} shapes to {size_b[0]} x {size_b[1]}"]
        else:
            layers_a = sorted({layer for layer, _ in obs_a})
            layers_b = sorted({layer for layer, _ in obs_b})
            differences.append(f"obstructions differ: layers {' '.join(layers_a)} in {old}, "
                               f"{' '.join(layers_b)} in {new}")

    print(f"size {size_b[0]} x {size_b[1]}, {len(pins_b)} pins, {len(obs_b)} obstruction shapes in {new}")
    details = {
        "east_pin_x": lambda lines: f"{len(lines)} pins, x moved by {outlines.move:+g} um",
        "north_pin_x": lambda lines: f"{len(lines)} pins, x changed",
        "supply_cut": lambda lines: ", ".join(lines) + f", those past {size_b[0]} x {size_b[1]} left out",
    }
    for kind in ALLOWED:
        if kind in allowed:
            print(f"allowed {kind}: {details.get(kind, lambda lines: lines[0])(allowed[kind])}")
    for line in differences:
        print(f"difference: {line}")
    print(f"compare_lef: {len(differences)} differences besides the {len(allowed)} allowed")
    return 1 if differences else 0


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two block LEF views")
    parser.add_argument("reference")
    parser.add_argument("view")
    parser.add_argument("--names", nargs=2, default=["reference", "view"])
    parser.add_argument("--allow", nargs="+", choices=ALLOWED, help="differences that the view may have")
    args = parser.parse_args()

    size_a, pins_a, obs_a = read_view(args.reference)
    size_b, pins_b, obs_b = read_view(args.view)
    if args.allow:
        return compare_allowing(args, (size_a, pins_a, obs_a), (size_b, pins_b, obs_b))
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
