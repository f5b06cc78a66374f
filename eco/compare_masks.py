#!/usr/bin/env python3
# ==============================================================
# compare_masks.py
# Wire shapes changed by an ECO, by layer
# ==============================================================

import argparse
import re
import sys
from collections import defaultdict


def via_cuts(tech_lef, def_lines):
    """Cut layer of every via that the tech LEF or the DEF defines."""
    cuts = {}
    cut_layers = set()
    name = None
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and words[1] == "CUT" and layer:
            cut_layers.add(layer)
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER" and words[1] in cut_layers:
            cuts[name] = words[1]
    inside = False
    for line in def_lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if layers and name:
                cuts[name] = layers.group(2)
            for rect_layer in re.findall(r"\+ RECT (\S+)", line):
                if rect_layer in cut_layers and name:
                    cuts[name] = rect_layer
    return cuts


def sections(lines):
    """NETS entries by name, and the SPECIALNETS text."""
    nets = {}
    special = []
    section = None
    name = None
    for line in lines:
        if line.startswith("SPECIALNETS "):
            section = "special"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "special":
            special.append(line)
        elif section == "nets":
            match = re.match(r"^    - (\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = []
            nets[name].append(line)
    return nets, special


def shapes(entry):
    """Segments, vias and patches of a net's regular wiring."""
    text = " ".join(line.strip() for line in entry)
    if "+ ROUTED" not in text and "+ FIXED" not in text:
        return set()
    text = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", text, maxsplit=1)[1]
    text = re.split(r"\s\+ (?!ROUTED|FIXED)", text)[0].rstrip(" ;")
    found = set()
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", path)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER", "STYLE", "MASK", "VIRTUAL") or token.startswith("TAPERRULE"):
                index += 2 if token != "TAPER" else 1
                continue
            if token == "RECT":
                found.add((layer, "rect", point, tokens[index + 1]))
                index += 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" and point else values[0]
                y = point[1] if values[1] == "*" and point else values[1]
                new = (x, y)
                if point is not None and new != point:
                    found.add((layer, "wire", min(point, new), max(point, new)))
                point = new
            else:
                found.add((token, "via", point))
            index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    before_lines = open(args.before).readlines()
    after_lines = open(args.after).readlines()
    cuts = via_cuts(args.tech_lef, before_lines + after_lines)
    before, special_before = sections(before_lines)
    after, special_after = sections(after_lines)

    changed = defaultdict(lambda: [0, 0])
    nets = 0
    for name in sorted(set(before) | set(after)):
        old = shapes(before.get(name, []))
        new = shapes(after.get(name, []))
        if old == new:
            continue
        nets += 1
        for shape, column in [(s, 0) for s in old - new] + [(s, 1) for s in new - old]:
            if shape[1] == "via":
                if shape[0] not in cuts:
                    sys.exit(f"compare_masks: no cut layer for via {shape[0]}")
                changed[cuts[shape[0]]][column] += 1
            else:
                changed[shape[0]][column] += 1

    print(f"nets with changed wires: {nets}")
    print(f"special wiring: {'unchanged' if special_before == special_after else 'changed'}")
    print("layer  removed  added")
    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
    for layer in sorted(changed, key=order):
        removed, added = changed[layer]
        print(f"{layer:<6} {removed:7d} {added:6d}")
    print("masks changed: " + (" ".join(sorted(changed, key=order)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
