#!/usr/bin/env python3
# ==============================================================
# check_layout.py
# Checks the final DEF against the layout targets
# ==============================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

SLVT_SUFFIX = "_ASAP7_75t_SL"
ROUTE_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")


# --------------------------------------------------------------
# LEF classes and vias
# --------------------------------------------------------------

def layer_level(name):
    """Metal number a layer reaches; a cut Vn joins Mn to Mn+1."""
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return 0
    return int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master and master not in classes:
                classes[master] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return classes


def read_lef_vias(path):
    vias = {}
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1:
            via = words[1]
            vias[via] = set()
        elif via and words[0] == "LAYER":
            vias[via].add(words[1])
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    return vias


# --------------------------------------------------------------
# DEF routing and supply pins
# --------------------------------------------------------------

class Routing:
    def __init__(self):
        self.vias = {}
        self.wire_layers = Counter()
        self.via_uses = Counter()
        self.wired_nets = set()
        self.open_nets = []
        self.supply_pins = {}


def read_routing(path, lef_vias):
    routing = Routing()
    routing.vias.update(lef_vias)
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "PINS", "NETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(routing, section, body)
                section = None
            else:
                body.append(line)
    return routing


def parse_section(routing, section, body):
    for words in floorplan.statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "VIAS":
            layers = set()
            for i, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[i + 1:i + 4])
                elif word in ("RECT", "POLYGON"):
                    layers.add(words[i + 1])
            routing.vias[name] = layers
        elif section == "PINS" and "USE" in words:
            use = words[words.index("USE") + 1]
            if use in ("POWER", "GROUND"):
                layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
                routing.supply_pins[name] = (use, layers)
        elif section == "NETS":
            wired = False
            for i, word in enumerate(words):
                if word in ROUTE_STARTS and i + 1 < len(words):
                    routing.wire_layers[words[i + 1]] += 1
                    wired = True
                elif word in routing.vias:
                    routing.via_uses[word] += 1
            if wired:
                routing.wired_nets.add(name)
            elif net_pin_count(words) >= 2:
                routing.open_nets.append(name)


def net_pin_count(words):
    count = 0
    i = 2
    while i + 3 < len(words) and words[i] == "(":
        count += 1
        i += 4
    return count


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

def physical(master, classes):
    return classes.get(master, "").startswith(("CORE SPACER", "CORE ENDCAP"))


def logic_cells(design, masters, classes):
    return [e["master"] for e in design.components.values()
            if not masters[e["master"]].block and not physical(e["master"], classes)
            and not classes.get(e["master"], "").startswith("CORE WELLTAP")]


def utilization(design, masters, classes):
    core = floorplan.core_box(design)
    used = 0.0
    for entry in design.components.values():
        if physical(entry["master"], classes):
            continue
        master = masters[entry["master"]]
        used += master.width * master.height
    area = (core[2] - core[0]) * (core[3] - core[1]) / design.dbu ** 2
    return 100.0 * used / area


def check_slvt(report, design, masters, classes, limit):
    cells = logic_cells(design, masters, classes)
    slvt = [m for m in cells if m.endswith(SLVT_SUFFIX)]
    share = 100.0 * len(slvt) / len(cells) if cells else 100.0
    area = sum(masters[m].width * masters[m].height for m in cells)
    slvt_area = sum(masters[m].width * masters[m].height for m in slvt)
    report.rule("slvt", cells and share <= limit,
                f"{len(slvt)} of {len(cells)} standard cells SLVT ({share:.1f}%, "
                f"{100.0 * slvt_area / area:.1f}% of their area), at most {limit:.0f}%")


def check_utilization(report, config, design, start, masters, classes):
    target = float(config["CORE_UTILIZATION"])
    first = utilization(start, masters, classes)
    report.rule("start_util", abs(first - target) <= 2.0,
                f"floorplan {first:.1f}% against {target:.0f}%")
    final = utilization(design, masters, classes)
    report.rule("final_util", first <= final <= target + 12.0,
                f"final {final:.1f}% (fill and decap left out), "
                f"{final - first:+.1f} points since the floorplan, at most {target + 12.0:.0f}%")


def check_aspect(report, design, low, high):
    x0, y0, x1, y1 = design.die
    width = (x1 - x0) / design.dbu
    height = (y1 - y0) / design.dbu
    ratio = width / height
    report.rule("aspect", low <= ratio <= high,
                f"die {width:.3f} x {height:.3f} um, {ratio:.2f}:1 west to east, "
                f"within {low} to {high}")


def check_routing(report, routing, top_metal):
    wired = len(routing.wired_nets)
    opened = len(routing.open_nets)
    report.rule("routed", wired > 0 and opened == 0,
                f"{wired} signal nets wired, {opened} nets of two or more pins without wire"
                + (f", first {routing.open_nets[0]}" if opened else ""))

    high = sorted(l for l in routing.wire_layers if layer_level(l) > top_metal)
    used = " ".join(sorted(routing.wire_layers, key=layer_level))
    report.rule("wire_layers", not high,
                f"signal wires on {used or 'no layer'}" if not high
                else f"signal wires on {' '.join(high)}, above M{top_metal}")

    cuts = Counter()
    unknown = []
    for via, count in routing.via_uses.items():
        layers = routing.vias.get(via)
        if not layers:
            unknown.append(via)
            continue
        cuts[max(layer_level(l) for l in layers)] += count
    high = {level: count for level, count in cuts.items() if level > top_metal}
    if unknown:
        detail = f"vias of unknown layers: {unknown[:3]}"
    elif high:
        detail = f"{sum(high.values())} signal vias reach M{max(high)}"
    else:
        detail = f"{sum(cuts.values())} signal vias, none above V{top_metal - 1}"
    report.rule("via_layers", not high and not unknown, detail)


def check_supply_pins(report, routing, layer):
    kinds = {use for use, _ in routing.supply_pins.values()}
    wrong = []
    for name, (use, layers) in sorted(routing.supply_pins.items()):
        off = Counter(l for l in layers if l != layer)
        if off or not layers:
            places = ", ".join(f"{count} on {other}" for other, count in sorted(off.items()))
            wrong.append(f"{name} has {places or 'no shape'} of {len(layers)} shapes")
    shapes = sum(len(layers) for _, layers in routing.supply_pins.values())
    passed = kinds == {"POWER", "GROUND"} and not wrong
    if passed:
        detail = f"{len(routing.supply_pins)} supply pins, {shapes} shapes, all on {layer}"
    else:
        detail = "; ".join(wrong) or "power or ground pin missing"
    report.rule("supply_pins", passed, detail)


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the final DEF against the layout targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-max", type=float, default=25.0)
    parser.add_argument("--aspect", type=float, nargs=2,
                        help="die width to height window; default 10%% either side of the level's aspect")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    config = floorplan.read_config(args.config)
    masters = floorplan.read_lefs(args.lef)
    classes = read_lef_classes(args.lef)
    design = floorplan.read_def(args.def_path)
    start = floorplan.read_def(args.floorplan)
    routing = read_routing(args.def_path, read_lef_vias(args.tech_lef))
    unknown = {e["master"] for e in design.components.values()} - set(masters)
    if unknown:
        sys.exit(f"no LEF for {sorted(unknown)[:3]}")

    top_metal = floorplan.layer_number(args.top_layer)
    report = floorplan.Report()
    check_slvt(report, design, masters, classes, args.slvt_max)
    check_utilization(report, config, design, start, masters, classes)
    if args.aspect:
        low, high = args.aspect
    else:
        wanted = 1.0 / float(config["CORE_ASPECT_RATIO"])
        low, high = round(0.9 * wanted, 3), round(1.1 * wanted, 3)
    check_aspect(report, design, low, high)
    floorplan.check_pins(report, config, design)
    check_routing(report, routing, top_metal)
    check_supply_pins(report, routing, args.supply_layer)

    print(f"{report.failures} rules failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
