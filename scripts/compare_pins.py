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


# --------------------------------------------------------------
# Rules by edge
# --------------------------------------------------------------

KINDS = {
    "same": "as the reference",
    "edge": "moved with the east edge",
    "plan": "at the plan's place in the reference's order",
    "inside": "the reference's shapes inside the die",
}
MISSES = {
    "same": "differs from the reference",
    "edge": "not moved with the east edge",
    "plan": "not at the plan's place",
    "inside": "not the reference's shapes inside the die",
}


def nm(value):
    return round(float(value) * 1000)


def read_view(path):
    """Size and each pin's use and shapes, in nm"""
    size = None
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "shapes": set()}
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].add((layer, tuple(nm(v) for v in words[1:5])))
    if size is None or not pins:
        sys.exit(f"compare_pins: no SIZE or no pins in {path}")
    return size, pins


def read_plan(path):
    plan = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            name, layer, *box = line.split()
            plan[name] = (layer, tuple(nm(v) for v in box))
    return plan


def edge_of(pin, size):
    if pin["use"] in ("POWER", "GROUND"):
        return "supply"
    boxes = [box for _, box in pin["shapes"]]
    for edge, test in (("west", lambda b: b[0] == 0), ("east", lambda b: b[2] == size[0]),
                       ("north", lambda b: b[3] == size[1]), ("south", lambda b: b[1] == 0)):
        if boxes and all(test(b) for b in boxes):
            return edge
    return "inside"


def footprint(shape):
    layer, (x1, y1, x2, y2) = shape
    return layer, x2 - x1, y2 - y1


def west_to_east(names, pins):
    return sorted(names, key=lambda name: (min(box[0] for _, box in pins[name]["shapes"]), name))


def compare_by_edge(reference, built, rules, plan):
    """Wrong pins by the rule of their edge in the reference"""
    (old_size, old), (new_size, new) = reference, built
    move = new_size[0] - old_size[0]
    edges = {name: edge_of(pin, old_size) for name, pin in old.items()}
    wrong = []
    for name in sorted(set(old) & set(new)):
        kind = rules.get(edges[name], "same")
        shapes = old[name]["shapes"]
        if kind == "edge":
            shapes = {(layer, (x1 + move, y1, x2 + move, y2)) for layer, (x1, y1, x2, y2) in shapes}
        elif kind == "inside":
            shapes = {(layer, box) for layer, box in shapes
                      if box[2] <= new_size[0] and box[3] <= new_size[1]}
        elif kind == "plan":
            if name not in plan:
                wrong.append(f"{name}: not in the plan")
                continue
            if len(shapes) != 1 or footprint(next(iter(shapes))) != footprint(plan[name]):
                wrong.append(f"{name}: the plan's layer or size is not the reference's")
                continue
            shapes = {plan[name]}
        if new[name]["shapes"] != shapes:
            wrong.append(f"{name}: {edges[name]} pin {MISSES[kind]}")

    # Order along each planned edge, west to east
    for edge, kind in rules.items():
        if kind != "plan":
            continue
        names = [name for name in old if edges[name] == edge and name in new]
        before, after = west_to_east(names, old), west_to_east(names, new)
        if before != after:
            first = next(i for i, (a, b) in enumerate(zip(before, after)) if a != b)
            wrong.append(f"{edge} edge order: {after[first]} stands where the reference has {before[first]}")

    counts = {}
    for name in old:
        counts[edges[name]] = counts.get(edges[name], 0) + 1
    summary = ", ".join(f"{edge} {counts.get(edge, 0)} {KINDS[kind]}"
                        + (f" by {move / 1000:+.3f} um" if kind == "edge" else "")
                        for edge, kind in rules.items())
    return wrong, summary


def main():
    parser = argparse.ArgumentParser(description="Lists pins whose shapes differ between two LEF views")
    parser.add_argument("reference")
    parser.add_argument("built")
    parser.add_argument("--rules", nargs="+", metavar="EDGE:KIND",
                        help=f"rule of each edge's pins ({', '.join(KINDS)}), others the same")
    parser.add_argument("--plan", help="pin plan that the plan rule reads")
    args = parser.parse_args()
    if args.rules:
        return main_by_edge(args)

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


def main_by_edge(args):
    rules = {}
    for rule in args.rules:
        edge, _, kind = rule.partition(":")
        if edge not in ("west", "east", "north", "south", "supply") or kind not in KINDS:
            sys.exit(f"compare_pins: no rule {rule}")
        rules[edge] = kind
    if "plan" in rules.values() and not args.plan:
        sys.exit("compare_pins: the plan rule needs --plan")
    plan = read_plan(args.plan) if args.plan else {}

    reference = read_view(args.reference)
    built = read_view(args.built)
    old, new = reference[1], built[1]
    missing = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    wrong, summary = compare_by_edge(reference, built, rules, plan)
    print(f"pins {len(old)} in the reference, {len(new)} built: "
          f"{len(missing)} missing, {len(added)} added, {len(wrong)} wrong")
    print(f"rules: {summary}")
    for kind, names in (("missing", missing), ("added", added), ("wrong", wrong)):
        for pin in names:
            print(f"{kind} {pin}")
    return 1 if missing or added or wrong else 0


if __name__ == "__main__":
    sys.exit(main())
