#!/usr/bin/env python3
# ==============================================================
# check_floorplan.py
# Checks a placed DEF against floorplan and scan targets
# ==============================================================

import argparse
import re
import sys
from collections import defaultdict

# --------------------------------------------------------------
# Settings
# --------------------------------------------------------------

def read_config(paths):
    """Settings files in make's order: a later ?= keeps an earlier value."""
    values = {}
    for path in [paths] if isinstance(paths, str) else paths:
        lines = open(path).read().replace("\\\n", " ").splitlines()
        for line in lines:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*?)\s*(#.*)?$", line)
            if match and not (match.group(2) == "?" and match.group(1) in values):
                values[match.group(1)] = match.group(3)
    return values


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------

SITES = {}


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}
        self.pin_x = []
        self.pin_y = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        site = None
        pin = None
        direction = None
        use = "SIGNAL"
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE":
                site = words[1]
            elif words[0] == "SIZE" and master is None and site:
                SITES[site] = (float(words[1]), float(words[3]))
                site = None
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
                direction = "INPUT"
                use = "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use in ("SIGNAL", "CLOCK"):
                master.pin_x.append((float(words[1]) + float(words[3])) / 2)
                master.pin_y.append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if use in ("SIGNAL", "CLOCK"):
                        master.pins[pin] = direction
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


# --------------------------------------------------------------
# DEF
# --------------------------------------------------------------

class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wire_layers = set()


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = Design()
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                    body = []
                elif words[0] == "UNITS":
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design.rows.append(words)
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            entry = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "N",
                     "halo": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = word
                    entry["x"] = int(words[i + 2])
                    entry["y"] = int(words[i + 3])
                    entry["orient"] = words[i + 5]
                elif word == "HALO":
                    entry["halo"] = [int(v) for v in words[i + 1:i + 5]]
            design.components[name] = entry
        elif section == "PINS":
            entry = {"net": None, "layer": None, "x": None, "y": None, "use": "SIGNAL"}
            for i, word in enumerate(words):
                if word == "USE":
                    entry["use"] = words[i + 1]
                elif word == "NET":
                    entry["net"] = words[i + 1]
                elif word == "LAYER":
                    entry["layer"] = words[i + 1]
                elif word in ("PLACED", "FIXED"):
                    entry["x"] = int(words[i + 2])
                    entry["y"] = int(words[i + 3])
            design.pins[name] = entry
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            soft = "+" in words and "SOFT" in words
            design.blockages.append((tuple(numbers[:4]), soft))
        elif section == "NETS":
            connections = []
            i = 2
            while i < len(words) and words[i] == "(":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            design.nets[name] = connections
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW") and i + 1 < len(words):
                    design.wire_layers.add(words[i + 1])


# --------------------------------------------------------------
# Geometry
# --------------------------------------------------------------

def box_of(design, masters, name):
    entry = design.components[name]
    master = masters[entry["master"]]
    width = round(master.width * design.dbu)
    height = round(master.height * design.dbu)
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    boxes = []
    for row in design.rows:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        height = round(SITES[row[2]][1] * design.dbu)
        boxes.append((x, y, x + count * step, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

class Report:
    def __init__(self, skip=()):
        self.failures = 0
        self.skip = set(skip)

    def rule(self, name, passed, detail):
        if name in self.skip:
            print(f"SKIP {name:12} {detail}, not judged on this layout")
            return
        print(f"{'PASS' if passed else 'FAIL'} {name:12} {detail}")
        if not passed:
            self.failures += 1


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(re.fullmatch(p.replace("*", ".*"), plain) for p in patterns)


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

def utilization(design, masters, core):
    used = 0.0
    for name, entry in design.components.items():
        master = masters[entry["master"]]
        used += master.width * master.height
    area = (core[2] - core[0]) * (core[3] - core[1]) / design.dbu ** 2
    return 100.0 * used / area


def check_outline(report, config, design, masters, start):
    target = float(config["CORE_UTILIZATION"])
    if start is not None:
        start_util = utilization(start, masters, core_box(start))
        report.rule("utilization", abs(start_util - target) <= 2.0,
                    f"start {start_util:.1f}% against {target:.0f}%")
    core = core_box(design)
    placed = utilization(design, masters, core)
    report.rule("utilization", placed <= target + 12.0,
                f"placed {placed:.1f}%, at most {target + 12.0:.0f}%")

    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = width / height
    wanted = 1.0 / float(config["CORE_ASPECT_RATIO"])
    bands = [box for box, soft in design.blockages if not soft]
    floor = max(b[3] for b in bands) - min(b[1] for b in bands) if bands else 0
    row_pair = 2 * round(next(iter(SITES.values()))[1] * design.dbu)
    at_floor = height <= floor + 2 * row_pair
    passed = width > height and (abs(ratio - wanted) <= 0.15 * wanted or at_floor)
    report.rule("aspect", passed,
                f"core {width / design.dbu:.2f} x {height / design.dbu:.2f} um, "
                f"{ratio:.2f}:1 against {wanted:.1f}:1"
                + (", height set by the columns" if at_floor else ""))


def check_slot(report, config, design):
    """Die against the level's slot, and the core margin on every side"""
    dbu = design.dbu
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    area = width * height / dbu ** 2
    core = core_box(design)
    margin = round(float(config["CORE_MARGIN"]) * dbu)
    insets = (core[0] - x0, core[1] - y0, x1 - core[2], y1 - core[3])

    words = config.get("DIE_SLOT", "").split()
    bounds = {}
    for index in range(0, len(words) - 2, 3):
        bounds[words[index]] = (float(words[index + 1]), float(words[index + 2]))
    faults = []
    if not bounds or len(words) % 3 or set(bounds) - {"height", "width", "area"}:
        faults.append(f"DIE_SLOT '{config.get('DIE_SLOT', '')}' is not name, least and most in turn")
    for name, value in (("height", height), ("width", width)):
        if name in bounds:
            low, high = (round(v * dbu) for v in bounds[name])
            if not low <= value <= high:
                faults.append(f"{name} {value / dbu:.3f} um outside {bounds[name][0]:g} to {bounds[name][1]:g}")
    if "area" in bounds:
        low, high = bounds["area"]
        if not low - 1e-6 <= area <= high + 1e-6:
            faults.append(f"area {area:,.0f} um2 outside {low:g} to {high:g}")
    if any(inset != margin for inset in insets):
        faults.append("core margins " + " ".join(f"{v / dbu:.3f}" for v in insets)
                      + f" um, {margin / dbu:g} wanted")

    slot = ", ".join(f"{name} {low:g} to {high:g}" for name, (low, high) in bounds.items())
    detail = (f"die {width / dbu:.3f} x {height / dbu:.3f} um ({area:,.0f} um2), "
              f"core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um "
              f"at {margin / dbu:g} um")
    report.rule("slot", not faults, f"{detail}, within {slot}" if not faults
                else f"{detail}: " + "; ".join(faults))


# A point of a master after a DEF orientation, with the placed box's
# lower left corner at the origin
ORIENTED = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def pin_sides(master, orient):
    """Edges that the master's signal pins lie on after the orientation"""
    w, h = master.width, master.height
    placed_w, placed_h = (h, w) if orient in ("W", "E", "FW", "FE") else (w, h)
    sides = set()
    for x, y in zip(master.pin_x, master.pin_y):
        x, y = ORIENTED[orient](x, y, w, h)
        distance = {"west": x, "east": placed_w - x, "south": y, "north": placed_h - y}
        sides.add(min(distance, key=distance.get) if min(distance.values()) < 0.1 else "inside")
    return sides


def check_macros(report, config, design, masters):
    dbu = design.dbu
    halo = [round(float(v) * dbu) for v in config["MACRO_PLACE_HALO"].split()]
    name = config["MACRO_MASTER"]
    macros = {n: e for n, e in design.components.items() if e["master"] == name}
    columns = int(config["MACRO_COLUMNS"])
    stack = int(config["MACRO_STACK"])
    side = config["MACRO_PIN_SIDE"]
    lying = side in ("north", "south")
    report.rule("macros", len(macros) == stack * columns,
                f"{len(macros)} {name}, {stack * columns} expected")
    if not macros:
        return []

    # Pins on the channel side after the orientation
    master = masters[name]
    wrong = []
    for macro, entry in macros.items():
        if entry["orient"] not in ORIENTED or pin_sides(master, entry["orient"]) != {side}:
            wrong.append(f"{macro} {entry['orient']}")
        if entry["status"] != "FIXED":
            wrong.append(f"{macro} not fixed")
    report.rule("orientation", not wrong,
                f"signal pins on the {side} edge" if not wrong else ", ".join(wrong))

    grid_x = round(float(config["MACRO_GRID_X"]) * dbu)
    grid_y = round(float(config["MACRO_GRID_Y"]) * dbu)
    off = [m for m, e in macros.items() if e["x"] % grid_x or e["y"] % grid_y]
    report.rule("grid", not off, "macro origins on the track grid" if not off
                else ", ".join(off))

    # Standing: columns west to east, bank 0 south of bank 1. Lying: rows
    # south to north, one buffer each.
    def buffer(macro):
        found = re.search(r"\[(\d+)\\?\]", macro)
        return int(found.group(1)) if found else -1

    boxes = {m: box_of(design, masters, m) for m in macros}
    channel = float(config["MACRO_CHANNEL"])
    gaps = []
    if lying:
        rows = sorted(macros, key=lambda m: macros[m]["y"])
        xs = {macros[m]["x"] for m in rows}
        good = len(rows) == columns and len(xs) == 1 and [buffer(m) for m in rows] == list(range(columns))
        report.rule("columns", good, f"{len(rows)} rows, buffer 0 south" if good else f"rows {rows}")
        for lower, upper in zip(rows, rows[1:]):
            gaps.append((boxes[upper][1] - boxes[lower][3]) / dbu - (halo[1] + halo[1]) / dbu)
    else:
        by_x = defaultdict(list)
        for macro in macros:
            by_x[macros[macro]["x"]].append(macro)
        stacks = [sorted(by_x[x], key=lambda m: macros[m]["y"]) for x in sorted(by_x)]
        good = len(stacks) == columns and all(
            len(s) == stack and (stack == 1 or all(f"bank{k}" in m for k, m in enumerate(s)))
            for s in stacks)
        report.rule("columns", good, f"{len(stacks)} columns"
                    + (", bank 0 south of bank 1" if stack > 1 else f" of one {name}")
                    if good else f"stacks {stacks}")
        for left, right in zip(stacks, stacks[1:]):
            gaps.append((boxes[right[0]][0] - boxes[left[0]][2]) / dbu
                        - (halo[0] + halo[0]) / dbu)
    report.rule("channel", all(g >= channel - 1e-6 for g in gaps),
                "channels " + ", ".join(f"{g:.2f}" for g in gaps)
                + f" um between halos, at least {channel}")

    # Past columns narrower than MACRO_BAND_MIN the floorplan widens the
    # band, and the through-bus blockages then span the whole band
    west = min(b[0] for b in boxes.values()) - halo[0]
    east = max(b[2] for b in boxes.values()) + halo[0]
    if not lying:
        west -= round(channel * dbu) if side == "west" else 0
        east += round(channel * dbu) if side != "west" else 0
    spans = [b[2] - b[0] for b, soft in design.blockages if not soft and b[0] <= west and b[2] >= east]
    columns_width = (east - west) / dbu
    band = max([columns_width] + [s / dbu for s in spans])
    least = float(config["MACRO_BAND_MIN"])
    report.rule("band", band >= least, f"middle band {band:.1f} um (columns {columns_width:.1f}), "
                f"at least {least}")
    keepouts = [(b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1])
                for b in boxes.values()]
    return keepouts


def check_keepouts(report, config, design, masters, keepouts):
    hard = [box for box, soft in design.blockages if not soft]
    least = float(config["THRU_BAND_MIN"]) * design.dbu
    if keepouts:
        south = min(k[1] for k in keepouts)
        north = max(k[3] for k in keepouts)
        west = min(k[0] for k in keepouts)
        east = max(k[2] for k in keepouts)
        # Lying macros keep their channel between the halo and the band,
        # whose edge then stands off the grid-snapped rows by up to 0.1 um
        side = config["MACRO_PIN_SIDE"]
        channel = round(float(config["MACRO_CHANNEL"]) * design.dbu)
        south_edge = south - (channel if side == "south" else 0)
        north_edge = north + (channel if side == "north" else 0)
        slack = 0.1 * design.dbu if side in ("north", "south") else 0
        below = [b for b in hard if abs(b[3] - south_edge) <= slack and b[3] <= south
                 and b[3] - b[1] >= least and b[0] <= west and b[2] >= east]
        above = [b for b in hard if abs(b[1] - north_edge) <= slack and b[1] >= north
                 and b[3] - b[1] >= least and b[0] <= west and b[2] >= east]
        report.rule("bands", bool(below and above),
                    "through-bus blockages south and north of the columns"
                    if below and above else f"blockages {hard}")

    in_halo = []
    in_band = []
    for name, entry in design.components.items():
        master = masters[entry["master"]]
        if master.block:
            continue
        box = box_of(design, masters, name)
        if any(overlaps(box, k) for k in keepouts):
            in_halo.append(name)
        if any(overlaps(box, b) for b in hard):
            in_band.append(name)
    report.rule("halo", not in_halo, f"{len(in_halo)} cells in macro halos"
                + (f", first {in_halo[0]}" if in_halo else ""))
    report.rule("band_cell", not in_band, f"{len(in_band)} cells in hard blockages"
                + (f", first {in_band[0]}" if in_band else ""))


def check_taps(report, config, design, masters):
    tap = config["TAP_CELL_NAME"]
    reach = float(config["TAP_REACH"]) * design.dbu
    width = masters[tap].width * design.dbu
    taps = defaultdict(list)
    for entry in design.components.values():
        if entry["master"] == tap:
            taps[entry["y"]].append(entry["x"] + width / 2)
    worst = 0.0
    bare = 0
    for row in design.rows:
        x0, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        x1 = x0 + count * step
        centers = sorted(c for c in taps[y] if x0 <= c <= x1)
        if not centers:
            bare += 1
            continue
        worst = max(worst, centers[0] - x0, x1 - centers[-1],
                    *[(b - a) / 2 for a, b in zip(centers, centers[1:])])
    report.rule("taps", bare == 0 and worst <= reach,
                f"{bare} rows without a tap, farthest site {worst / design.dbu:.2f} um "
                f"from one (limit {reach / design.dbu:.0f})")


def check_pins(report, config, design):
    x0, y0, x1, y1 = design.die
    sides = {"west": config["PINS_WEST"].split(), "east": config["PINS_EAST"].split(),
             "north": config["PINS_NORTH"].split()}
    signals = {n: p for n, p in design.pins.items() if p["use"] == "SIGNAL"}
    wrong = []
    for name, pin in signals.items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        distance = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                    "north": y1 - pin["y"], "south": pin["y"] - y0}
        side = min(distance, key=distance.get)
        if distance[side] > design.dbu:
            side = "inside"
        wanted = [s for s, patterns in sides.items() if matches(name, patterns)]
        if wanted and side not in wanted:
            wrong.append(f"{name} on {side}, wanted {wanted[0]}")
    report.rule("pin_side", not wrong, f"{len(signals)} pins on their edges" if not wrong
                else f"{len(wrong)} misplaced, first {wrong[0]}")

    middle = (x0 + x1) / 2
    span = float(config["PIN_CLOCK_SPAN"]) * design.dbu
    clocks = config["PINS_CLOCK"].split()
    off = [n for n in clocks if n in design.pins and
           abs(design.pins[n]["x"] - middle) > span / 2 + 0.1 * design.dbu]
    report.rule("clock_pins", not off, "clock pins at the north center" if not off
                else f"off center: {off}")

    bands = [box for box, soft in design.blockages if not soft]
    thru = [n for n in design.pins if matches(n, [config["THRU_BUS_PORTS"],
                                                  config["THRU_BUS_PORTS"].replace("_in_", "_out_")])]
    outside = [n for n in thru if not any(b[1] <= design.pins[n]["y"] <= b[3] for b in bands)]
    thru = len(thru)
    report.rule("band_pins", thru and not outside,
                f"{thru} through-bus pins level with the bands" if thru and not outside
                else f"{len(outside)} outside the bands, first {outside[:1]}")

    layers = {pin["layer"] for pin in signals.values() if pin["layer"]}
    report.rule("pin_layers", all(layer_number(l) <= 7 for l in layers),
                "pin layers " + " ".join(sorted(layers)))


def check_layers(report, config, design):
    settings = [config["MAX_ROUTING_LAYER"], config["MIN_ROUTING_LAYER"],
                config["MIN_CLK_ROUTING_LAYER"]]
    settings += config["IO_PLACER_H"].split() + config["IO_PLACER_V"].split()
    top = max(layer_number(l) for l in settings)
    report.rule("layers", top <= 7, f"signal layers in the settings reach M{top}")
    wired = [l for l in design.wire_layers if layer_number(l) > 7]
    report.rule("wires", not wired, "no signal wire above M7" if not wired
                else f"signal wires on {wired}")


# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

def buffer_like(master, inverters=False):
    prefixes = ("BUF", "HB", "INV") if inverters else ("BUF", "HB")
    return master.startswith(prefixes)


def check_scan(report, config, design, masters, port_directions):
    flop_from = config["SCAN_FLOP_FROM"]
    flop_to = config["SCAN_FLOP_TO"]
    left = [n for n, e in design.components.items() if e["master"].startswith(flop_from)]
    flops = [n for n, e in design.components.items() if e["master"].startswith(flop_to)]
    report.rule("swap", not left, f"{len(flops)} scan flops, {len(left)} {flop_from}* left")
    if config.get("SCAN_STITCH", "0") != "1":
        return

    net_of = {}
    driver = {}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if port_directions.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif masters[design.components[inst]["master"]].pins.get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return design.components[inst]["master"]

    def forward(net):
        reached = []
        todo = [net]
        while todo:
            current = todo.pop()
            for inst, pin in loads[current]:
                if inst != "PIN" and buffer_like(master_of(inst), True) and pin == "A":
                    todo.append(net_of.get((inst, "Y")))
                else:
                    reached.append((inst, pin))
        return reached

    def backward(net, inverters=False):
        for _ in range(64):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return source
            if not buffer_like(master_of(source[0]), inverters):
                return source
            net = net_of.get((source[0], "A"))
        return None

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = [p for p, d in masters[master_of(source[0])].pins.items() if d == "INPUT"]
            pin = "CLK" if "CLK" in inputs else inputs[0]
            net = net_of.get((source[0], pin))
        return None

    plan = []
    for entry in config["SCAN_CLOCK_CHAINS"].split():
        clock, count = entry.split(":")
        plan += [clock] * int(count)
    asynchronous = config.get("SCAN_ASYNC_PORTS", "").split()

    seen = {}
    faults = []
    lengths = defaultdict(list)
    for chain, clock in enumerate(plan):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        net = net_of.get(("PIN", port_in))
        order = []
        ended = False
        while net is not None and len(order) <= len(flops):
            reached = forward(net)
            inputs = [(i, p) for i, p in reached if p == "SI"]
            if ("PIN", port_out) in reached and not inputs:
                ended = True
                break
            if len(inputs) != 1:
                faults.append(f"chain {chain} forks or stops after {len(order)} flops")
                break
            inst = inputs[0][0]
            if inst in seen:
                faults.append(f"{inst} in chains {seen[inst]} and {chain}")
                break
            seen[inst] = chain
            order.append(inst)
            net = net_of.get((inst, "QN"))
        if not ended:
            faults.append(f"chain {chain} does not reach {port_out}")
            continue
        lengths[clock].append(len(order))
        foreign = [i for i in order if clock_root(i) != clock]
        if foreign:
            faults.append(f"chain {chain} ({clock}) holds {len(foreign)} flops of another clock")
        source = backward(net_of.get((order[-1], "D")), inverters=True) if order else None
        if source and (source[0] == "PIN" and source[1] in asynchronous or
                       source[0] != "PIN" and master_of(source[0]).startswith(flop_to)
                       and clock_root(source[0]) != clock):
            faults.append(f"chain {chain} ends on a crossing's first stage {order[-1]}")

    missing = [f for f in flops if f not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > 2:
            faults.append(f"{clock} chains from {min(counts)} to {max(counts)} flops")
    summary = ", ".join(f"{clock}: {len(c)} chains of {min(c)} to {max(c)}"
                        for clock, c in lengths.items())
    report.rule("chain", not faults, summary if not faults
                else f"{len(faults)} faults, first: {faults[0]}")


def check_revision(report, config, design, masters):
    prefix = config["REVISION_TIES"].rstrip("*")
    bits = int(config["REVISION_BITS"])
    gap_limit = float(config.get("REVISION_PAIR_GAP", "3"))
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    faults = []
    value = 0
    widest = 0.0
    for bit in range(bits):
        cells = {}
        for side, master_prefix, pin in (("hi", "TIEHI", "H"), ("lo", "TIELO", "L")):
            name = f"{prefix}bit{bit}_{side}"
            entry = design.components.get(name)
            if entry is None or not entry["master"].startswith(master_prefix):
                faults.append(f"bit {bit} lacks its {master_prefix} cell {name}")
                continue
            cells[side] = (name, pin)
        if len(cells) != 2:
            continue
        loaded = []
        for side, (name, pin) in cells.items():
            net = pin_net.get((name, pin))
            if net is not None and len(design.nets[net]) > 1:
                loaded.append((side, net))
        if len(loaded) != 1:
            faults.append(f"bit {bit} has {len(loaded)} loaded cells in its pair")
            continue
        side, net = loaded[0]
        others = [(i, p) for i, p in design.nets[net]
                  if i != "PIN" and masters[design.components[i]["master"]].pins.get(p) == "OUTPUT"
                  and i != cells[side][0]]
        if others:
            faults.append(f"bit {bit} net {net} is also driven by {others[0][0]}")
            continue
        value |= (side == "hi") << bit
        a = design.components[cells["hi"][0]]
        b = design.components[cells["lo"][0]]
        gap = (abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])) / design.dbu
        widest = max(widest, gap)
        if gap > gap_limit:
            faults.append(f"bit {bit} pair {gap:.2f} um apart")
    source = config.get("REVISION_SOURCE")
    wanted = None
    if source:
        from link_revision import read_ties
        wanted = sum(1 << bit for cell, _, _, wire, bit in read_ties(source, "zbsy_revision")
                     if wire == "value" and cell.startswith("TIEHI"))
        if value != wanted and not faults:
            faults.append(f"value 0x{value:02X}, the RTL gives 0x{wanted:02X}")
    report.rule("revision", not faults,
                f"{bits} tie pairs, value 0x{value:02X} as the RTL, cells of a pair at most {widest:.2f} um apart"
                if not faults else f"{len(faults)} faults, first: {faults[0]}")


def check_spares(report, config, design, masters, used_names=()):
    reach = float(config["SPARE_REACH"])
    used_names = set(used_names)
    used = []
    gates = config["SPARE_GATES"].split()
    wanted = {gates[i]: int(gates[i + 2]) for i in range(0, len(gates), 3)}
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    groups = defaultdict(list)
    for name in design.components:
        match = re.fullmatch(r"(spare_\d+)_(.+)", name)
        if match:
            groups[match.group(1)].append((name, match.group(2)))

    faults = []
    centers = []
    counts = defaultdict(int)
    for group, members in sorted(groups.items()):
        kinds = defaultdict(int)
        tie_net = f"{group}_low"
        for name, suffix in members:
            kind = re.sub(r"_\d+$", "", suffix)
            kinds[kind] += 1
            master = masters[design.components[name]["master"]]
            if kind in wanted and name in used_names:
                # An ECO's spare: every input off the tie, the output loaded
                counts[kind] += 1
                used.append(name)
                for pin, direction in master.pins.items():
                    net = pin_net.get((name, pin))
                    if direction == "INPUT" and (net is None or net == tie_net):
                        faults.append(f"used {name}/{pin} is {'open' if net is None else 'tied'}")
                    elif direction == "OUTPUT" and (net is None or len(design.nets[net]) < 2):
                        faults.append(f"used {name}/{pin} drives nothing")
            elif kind in wanted:
                counts[kind] += 1
                for pin, direction in master.pins.items():
                    net = pin_net.get((name, pin))
                    if direction == "INPUT" and net != tie_net:
                        faults.append(f"{name}/{pin} is not tied")
                    elif direction == "OUTPUT" and net is not None and len(design.nets[net]) > 1:
                        faults.append(f"{name}/{pin} drives {net}")
            elif kind in ("flop", "ring_flop"):
                counts[kind] += 1
                if pin_net.get((name, "CLK")) is None:
                    faults.append(f"{name} has no clock")
        for kind, count in wanted.items():
            if kinds[kind] != count:
                faults.append(f"{group} has {kinds[kind]} {kind}, {count} wanted")
        if kinds["tie"] != 1 or kinds["flop"] != 1:
            faults.append(f"{group} has {kinds['tie']} ties and {kinds['flop']} flops")
        boxes = [box_of(design, masters, name) for name, _ in members]
        centers.append((sum(b[0] + b[2] for b in boxes) / 2 / len(boxes),
                        sum(b[1] + b[3] for b in boxes) / 2 / len(boxes)))

    # Every standard-cell point within reach of a group center, along the axes
    worst = (0.0, None)
    step = design.dbu
    for row in design.rows:
        x0, y0, count, pitch = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        height = round(SITES[row[2]][1] * design.dbu)
        y = y0 + height / 2
        for x in range(x0, x0 + count * pitch + 1, step):
            nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centers), default=float("inf"))
            if nearest > worst[0]:
                worst = (nearest, (x, y))
    far = worst[0] / design.dbu
    where = f" at ({worst[1][0] / design.dbu:.1f}, {worst[1][1] / design.dbu:.1f})" if worst[1] else ""
    if far > reach:
        faults.append(f"a standard-cell point {far:.1f} um from the nearest group{where}")
    missing = sorted(used_names - set(used))
    if missing:
        faults.append(f"used spare {missing[0]} not found")
    cells = sum(counts.values())
    mix = ", ".join(f"{counts[k]} {k}" for k in list(wanted) + ["flop", "ring_flop"])
    taken = defaultdict(int)
    for name in used:
        taken[re.sub(r"_\d+$", "", re.fullmatch(r"spare_\d+_(.+)", name).group(1))] += 1
    usage = (f", {len(used)} used ({', '.join(sorted(used))}), {cells - len(used)} left"
             f" ({', '.join(f'{counts[k] - taken[k]} {k}' for k in list(wanted) + ['flop', 'ring_flop'])})"
             if used_names else "")
    report.rule("spares", not faults and len(groups) > 0,
                f"{len(groups)} groups, {cells} cells ({mix}), farthest point {far:.1f} um{where}"
                f" (limit {reach:g}){usage}" if not faults
                else f"{len(faults)} faults, first: {faults[0]}")


def port_directions(path):
    directions = {}
    section = False
    body = []
    for line in open(path):
        if line.startswith("PINS"):
            section = True
        elif line.startswith("END PINS"):
            break
        elif section:
            body.append(line)
    for words in statements(body):
        if words[0] == "-" and "DIRECTION" in words:
            directions[words[1]] = words[words.index("DIRECTION") + 1]
    return directions


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against floorplan and scan targets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--config", nargs="+", required=True,
                        help="settings files in make's order, a variant's before flow/config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--skip", nargs="+", default=[], help="rules printed but not judged")
    parser.add_argument("--revision-source", help="RTL of the revision ties, in place of the configuration's")
    parser.add_argument("--spares-used", help="file naming the spare cells that an ECO connected")
    args = parser.parse_args()

    config = read_config(args.config)
    if args.revision_source:
        config["REVISION_SOURCE"] = args.revision_source
    used = open(args.spares_used).read().split() if args.spares_used else ()
    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    start = read_def(args.floorplan) if args.floorplan else None
    unknown = {e["master"] for e in design.components.values()} - set(masters)
    if unknown:
        sys.exit(f"no LEF for {sorted(unknown)[:3]}")

    report = Report(args.skip)
    check_slot(report, config, start or design)
    check_outline(report, config, design, masters, start)
    keepouts = check_macros(report, config, design, masters)
    check_keepouts(report, config, design, masters, keepouts)
    check_taps(report, config, design, masters)
    check_pins(report, config, design)
    check_layers(report, config, design)
    check_scan(report, config, design, masters, port_directions(args.def_path))
    check_revision(report, config, design, masters)
    shared = sorted(set(design.nets) & set(design.components))
    report.rule("names", not shared, f"{len(shared)} nets named as a cell"
                + (f", first {shared[0]}" if shared else ""))
    check_spares(report, config, design, masters, used)

    print(f"{report.failures} rules failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
