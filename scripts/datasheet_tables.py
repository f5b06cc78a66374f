#!/usr/bin/env python3
# ==============================================================
# datasheet_tables.py
# Integration note tables from the hand-off views
# ==============================================================

import argparse
import fnmatch
import math
import os
import re
import shlex
import sys
import textwrap
from collections import defaultdict

# --------------------------------------------------------------
# Port groups
# --------------------------------------------------------------

# Order of the tables; a port that matches none gets a group of its own
GROUPS = ["clk", "ring_clk", "rst_n", "ring_rst_n", "smp_*", "slot_start", "thru_in_*",
          "thru_out_*", "sym_*", "ring_in_*", "ring_out_*", "scan_en", "scan_in*", "scan_out*"]

# Interfaces of one instance that drive the next one's
ABUTMENTS = [("thru", "thru_out_*", "thru_in_*", "clk"),
             ("ring", "ring_out_*", "ring_in_*", "ring_clk")]


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_index(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


def bit_ranges(pins):
    """Label a set of pins as BASE[a:b] runs, or the plain name."""
    bases = defaultdict(list)
    for pin in pins:
        bases[base_name(pin)].append(bit_index(pin))
    labels = []
    for base, indices in sorted(bases.items()):
        if indices == [None]:
            labels.append(base)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts = [f"{high}:{low}" if high != low else f"{low}"
                 for low, high in ((run[0], run[1]) for run in runs)]
        labels.append(f"{base}[{','.join(parts)}]")
    return ", ".join(labels)


# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attrs[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token, []).append(args)
        else:
            position += 1
    if len(stack) != 1 or not root.groups:
        raise ValueError(f"{path}: unbalanced or empty Liberty file")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def interpolate(axis, values, x):
    """Linear inside the axis and beyond its ends, as the timer does."""
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    x0, x1 = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


class Table:
    def __init__(self, group, templates):
        variables, indices = templates.get(group.args[0] if group.args else "scalar",
                                           ([None, None], [None, None]))
        self.variables = list(variables)
        self.indices = list(indices)
        for k in (0, 1):
            key = f"index_{k + 1}"
            if key in group.attrs:
                self.indices[k] = numbers(group.attrs[key][0][0])
        self.values = [numbers(row) for row in group.attrs["values"][0]]

    def at(self, point):
        if self.indices[0] is None:
            return self.values[0][0]
        x = point[self.variables[0]]
        if self.indices[1] is None:
            row = self.values[0] if len(self.values) == 1 else [r[0] for r in self.values]
            return interpolate(self.indices[0], row, x)
        y = point[self.variables[1]]
        column = [interpolate(self.indices[1], row, y) for row in self.values]
        return interpolate(self.indices[0], column, x)


class Arc:
    def __init__(self, group, templates):
        self.related = group.attrs.get("related_pin", "")
        self.kind = group.attrs.get("timing_type", "combinational")
        self.tables = {table.kind: Table(table, templates) for table in group.groups
                       if "values" in table.attrs}


class Pin:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.direction = group.attrs.get("direction", "")
        self.clock = group.attrs.get("clock") == "true"
        plain = float(group.attrs.get("capacitance", 0.0))
        self.caps = {}
        for edge in ("rise", "fall"):
            value = float(group.attrs.get(f"{edge}_capacitance", plain))
            ranges = group.attrs.get(f"{edge}_capacitance_range")
            self.caps[edge] = tuple(float(v) for v in ranges[0]) if ranges else (value, value)
        self.capacitance = max(high for _, high in self.caps.values())
        self.arcs = [Arc(arc, templates) for arc in group.groups if arc.kind == "timing"]

    def load(self, edge, early):
        """The timer takes the low end of a range on early paths."""
        low, high = self.caps[edge]
        return low if early else high

    def arcs_of(self, kind):
        return [arc for arc in self.arcs if arc.kind == kind]


class Model:
    def __init__(self, path):
        library = parse_liberty(path)
        self.path = path
        self.name = library.args[0]
        match = re.search(r"(?:_(shift))?_([A-Z]{2})$", self.name)
        if not match:
            raise ValueError(f"{path}: library {self.name} names no corner")
        self.mode = match.group(1) or "func"
        self.corner = match.group(2)
        units = (library.attrs.get("time_unit"), library.attrs.get("capacitive_load_unit"))
        if units != ("1ps", [["1", "fF"]]):
            raise ValueError(f"{path}: figures need ps and fF, not {units}")
        templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                variables = [group.attrs.get("variable_1"), group.attrs.get("variable_2")]
                indices = [numbers(group.attrs[f"index_{k}"][0][0]) if f"index_{k}" in group.attrs
                           else None for k in (1, 2)]
                templates[group.args[0]] = (variables, indices)
        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{path}: expected one cell, found {len(cells)}")
        self.pins = {}

        def collect(group):
            for child in group.groups:
                if child.kind == "pin":
                    pin = Pin(child, templates)
                    self.pins[pin.name] = pin
                elif child.kind == "bus":
                    collect(child)

        collect(cells[0])


# --------------------------------------------------------------
# Timing figures of one model
# --------------------------------------------------------------

EDGES = {"rise": ("rise_constraint", "cell_rise", "rise_transition"),
         "fall": ("fall_constraint", "cell_fall", "fall_transition")}


def requirement(pin, kind, clock_slew, data_slew):
    """Worst setup or hold requirement of one input over both edges."""
    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    values = [arc.tables[EDGES[edge][0]].at(point) for arc in pin.arcs_of(f"{kind}_rising")
              for edge in EDGES if EDGES[edge][0] in arc.tables]
    return max(values) if values else None


def output_arcs(pin, clock_slew, load):
    """(delay, transition) of every clock-to-output arc by edge; load maps
    each edge to the capacitance on the net."""
    found = defaultdict(list)
    for arc in pin.arcs_of("rising_edge"):
        for edge, (_, delay, slew) in EDGES.items():
            point = {"input_net_transition": clock_slew, "related_pin_transition": clock_slew,
                     "total_output_net_capacitance": load[edge]}
            if delay in arc.tables:
                transition = arc.tables[slew].at(point) if slew in arc.tables else 0.0
                found[edge].append((arc.tables[delay].at(point), transition))
    return found


def related_clocks(pin):
    return sorted({arc.related for arc in pin.arcs
                   if arc.related and arc.kind in ("setup_rising", "hold_rising", "rising_edge")})


def tree_paths(pin, clock_slew):
    point = {"input_net_transition": clock_slew, "related_pin_transition": clock_slew}
    paths = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arcs = pin.arcs_of(kind)
        if arcs and "cell_rise" in arcs[0].tables:
            paths[kind] = arcs[0].tables["cell_rise"].at(point)
    period = [arc.tables["rise_constraint"].at(point) for arc in pin.arcs_of("minimum_period")
              if "rise_constraint" in arc.tables]
    paths["minimum_period"] = period[0] if period else None
    return paths


# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------

class Abstract:
    def __init__(self, path):
        self.width = self.height = None
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.obstructions = defaultdict(list)
        pin = None
        layer = None
        in_obs = False
        in_macro = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = True
                self.macro = words[1]
            elif not in_macro:
                continue
            elif words[0] == "SIZE" and pin is None and not in_obs:
                self.width, self.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                self.pins[pin] = []
                self.directions[pin] = "INPUT"
                self.uses[pin] = "SIGNAL"
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and len(words) > 1 and words[1] == self.macro:
                break
            elif words[0] == "DIRECTION" and pin:
                self.directions[pin] = words[1]
            elif words[0] == "USE" and pin:
                self.uses[pin] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if pin:
                    self.pins[pin].append((layer, box))
                elif in_obs:
                    self.obstructions[layer].append(box)
        if self.width is None:
            raise ValueError(f"{path}: no macro size")

    def edge(self, pin):
        edges = set()
        for _, (x0, y0, x1, y1) in self.pins[pin]:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            gaps = {"west": x, "east": self.width - x, "south": y, "north": self.height - y}
            edges.add(min(gaps, key=gaps.get))
        return edges

    def layers(self, pin):
        return {layer for layer, _ in self.pins[pin]}


def read_cell_directions(paths):
    """Signal pin directions of every library cell, from the kit's LEFs."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                cells[macro][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                cells[macro][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del cells[macro][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return cells


# --------------------------------------------------------------
# Netlist and scan chains
# --------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, cells):
    """Instances as (master, {pin: net}) and the top ports' directions."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            kind, high, low, name = match.groups()
            if high is None:
                ports[name] = kind
            else:
                for index in range(int(low), int(high) + 1):
                    ports[f"{name}[{index}]"] = kind
            continue
        if words[0] not in cells:
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", body)}
        instances[net_name(name)] = (master, pins)
    return instances, ports


def trace_chains(instances, ports, cells, count):
    """Flops of chain k from scan_in[k] to scan_out[k], through repeaters."""
    loads = defaultdict(list)
    outputs = {}
    for name, (master, pins) in instances.items():
        directions = cells[master]
        for pin, net in pins.items():
            if directions.get(pin) == "OUTPUT":
                outputs.setdefault(name, []).append(net)
            elif directions.get(pin) == "INPUT":
                loads[net].append((name, pin))
    for port, kind in ports.items():
        if kind == "output":
            loads[port].append(("PORT", port))

    def repeater(master):
        directions = cells[master].values()
        return list(directions).count("INPUT") == 1 and list(directions).count("OUTPUT") == 1

    def reach(net):
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PORT":
                    found.append((inst, pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif repeater(instances[inst][0]):
                    todo.extend(outputs.get(inst, []))
        return found

    scan_flops = {name for name, (master, _) in instances.items() if "SI" in cells[master]}
    chains = []
    placed = set()
    for chain in range(count):
        order = []
        net = f"scan_in[{chain}]"
        fault = None
        while True:
            reached = reach(net)
            flops = [inst for inst, pin in reached if pin == "SI"]
            if ("PORT", f"scan_out[{chain}]") in reached and not flops:
                break
            if len(flops) != 1:
                fault = f"forks or stops after {len(order)} flops"
                break
            flop = flops[0]
            if flop in placed:
                fault = f"meets {flop} a second time"
                break
            placed.add(flop)
            order.append(flop)
            nets = outputs.get(flop, [])
            if len(nets) != 1:
                fault = f"{flop} has {len(nets)} outputs"
                break
            net = nets[0]
        chains.append((len(order), fault))
    return chains, len(scan_flops), len(placed)


# --------------------------------------------------------------
# Constraints and clock reports
# --------------------------------------------------------------

def read_mode_constraints(path):
    text = open(path).read()
    facts = {"periods": {}, "uncertainty": {}, "scan_en": None, "loads": {}}
    for clock, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text):
        facts["periods"][clock] = float(period)
    for check, value, clock in re.findall(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        facts["uncertainty"][(clock, check)] = float(value)
    match = re.search(r"set_case_analysis (\d) \[get_ports \{?scan_en\}?\]", text)
    if match:
        facts["scan_en"] = int(match.group(1))
    for value, braced, plain in re.findall(
            r"set_load -pin_load (\S+) \[get_ports (?:\{([^}]+)\}|(\S+?))\]", text):
        facts["loads"][braced or plain] = float(value)
    return facts


def read_clock_report(path):
    corner = None
    figures = {}
    clock = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "corner":
            corner = words[1]
        elif words[0] == "FAIL":
            raise ValueError(f"{path}: {line.strip()}")
        elif len(words) == 7 and words[1] == "all":
            clock = words[0]
        elif len(words) == 6 and words[0] == "registers" and clock:
            count, low, mean, high, skew = words[1:]
            figures[clock] = {"count": int(count), "min": float(low), "mean": float(mean),
                              "max": float(high), "skew": float(skew)}
    if corner is None or not figures:
        raise ValueError(f"{path}: no corner or register figures")
    return corner, figures


# --------------------------------------------------------------
# Text
# --------------------------------------------------------------

def table(header, rows):
    """A simple RST table, columns as wide as their widest cell."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width)
                               for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "" if value is None else f"{value:.1f}"


def span(values, digits):
    low, high = min(values), max(values)
    if round(low, digits) == round(high, digits):
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def shown_command(argv):
    """The command line for the header. Files outside the repository,
    the process kit's, go by file name, so that the notes do not depend
    on where the kit is installed."""
    here = os.getcwd()
    shown = []
    for argument in argv:
        option, equals, path = argument.rpartition("=")
        if os.path.isabs(path) and os.path.commonpath([here, path]) != here:
            argument = option + equals + os.path.basename(path)
        shown.append(shlex.quote(argument))
    return " ".join(["python3"] + shown)


def sentence_list(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


class Document:
    def __init__(self):
        self.parts = []

    def part(self, name, *blocks):
        blocks = [block if block.startswith("=") else textwrap.fill(block, 76)
                  for block in blocks]
        self.parts.append(f".. begin {name}\n\n" + "\n\n".join(blocks) + f"\n\n.. end {name}")


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Integration note tables from the hand-off views")
    parser.add_argument("--run", required=True, help="run number that the figures name")
    parser.add_argument("--lef", required=True, help="abstract of the macro")
    parser.add_argument("--lib", nargs="+", required=True, help="timing models, every corner and mode")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of each mode as written with the views")
    parser.add_argument("--netlist", help="netlist of the views, for the scan chains")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="kit LEFs, for cell pin directions")
    parser.add_argument("--clock-report", nargs="*", default=[], help="clock reports of each corner")
    parser.add_argument("--clock-transition", type=float, default=20.0)
    parser.add_argument("--data-transition", type=float, default=20.0)
    parser.add_argument("--out", help="RST file of the tables")
    parser.add_argument("--skew-out", help="Tcl file of the stated neighbor skew")
    args = parser.parse_args()

    for path in [args.lef, *args.lib, *args.sdc, *(args.clock_report or []),
                 *([args.netlist] if args.netlist else []), *args.cell_lef]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"datasheet_tables: missing input {path}")
    if args.out and not (args.netlist and args.cell_lef and args.clock_report):
        sys.exit("datasheet_tables: the tables need --netlist, --cell-lef and --clock-report")

    abstract = Abstract(args.lef)
    models = {}
    for path in args.lib:
        model = Model(path)
        models[(model.corner, model.mode)] = model
    constraints = {}
    for path in args.sdc:
        mode = re.search(r"_([a-z]+)\.sdc$", path).group(1)
        constraints[mode] = read_mode_constraints(path)
    modes = [mode for mode in ("func", "shift") if mode in constraints]
    corners = [corner for corner in ("SS", "TT", "FF") if (corner, "func") in models]
    for corner in ("SS", "FF"):
        for mode in modes:
            if (corner, mode) not in models:
                sys.exit(f"datasheet_tables: no {corner} model of mode {mode}")

    clock_slew = args.clock_transition
    data_slew = args.data_transition
    run = f"run {args.run}"

    # Port groups: pattern, then the clock that times each bit
    signal_pins = [pin for pin, use in abstract.uses.items() if use not in ("POWER", "GROUND")]
    reference = models[("SS", "func")]
    missing = [pin for pin in signal_pins if pin not in reference.pins]
    if missing:
        sys.exit(f"datasheet_tables: {len(missing)} pins of the abstract not in the model, "
                 f"first {missing[0]}")
    grouped = defaultdict(list)
    for pin in signal_pins:
        pattern = next((p for p in GROUPS if fnmatch.fnmatch(pin, p)), base_name(pin))
        clocks = related_clocks(reference.pins[pin])
        grouped[(pattern, ",".join(clocks))].append(pin)
    order = GROUPS + sorted({key[0] for key in grouped} - set(GROUPS))
    groups = sorted(grouped.items(), key=lambda item: (order.index(item[0][0]), item[0][1]))
    split = defaultdict(int)
    for (pattern, _), _ in groups:
        split[pattern] += 1

    def label(pattern, pins):
        if split[pattern] > 1 or "*" not in pattern:
            return bit_ranges(pins)
        return pattern

    document = Document()

    # Outline
    area = abstract.width * abstract.height
    document.part(
        "outline",
        f"The outline and pin count of the abstract in the views of {run} are listed below.",
        table(["Figure", "Value"], [
            ["Width (west to east)", f"{abstract.width:.3f} um"],
            ["Height", f"{abstract.height:.3f} um"],
            ["Area", f"{area:,.0f} um2"],
            ["Signal pins", f"{len(signal_pins)}"],
            ["Supply pins", f"{len(abstract.pins) - len(signal_pins)}"],
        ]))

    # Pins
    rows = []
    for (pattern, clocks), pins in groups:
        directions = {abstract.directions[pin].lower() for pin in pins}
        edges = set().union(*(abstract.edge(pin) for pin in pins))
        layers = set().union(*(abstract.layers(pin) for pin in pins))
        caps = [value for pin in pins for bounds in reference.pins[pin].caps.values()
                for value in bounds]
        rows.append([f"``{label(pattern, pins)}``", "/".join(sorted(directions)), len(pins),
                     ", ".join(sorted(edges)), ", ".join(sorted(layers)),
                     clocks.replace(",", ", ") or "", span(caps, 2)])
    document.part(
        "pins",
        f"The signal pins are listed below by group, from the abstract and the SS timing "
        f"model of the functional mode in the views of {run}. The clock is the one that the "
        f"model times each group against. The capacitance runs from the least to the largest "
        f"value that the model gives any pin of the group, its ranges included, and on an "
        f"output it is the load that the pin itself adds to the net.",
        table(["Group", "Dir", "Bits", "Edge", "Layer", "Clock", "Cap (fF)"], rows))

    # Inputs and outputs, functional mode, and the shift mode where it differs
    def input_figures(model, pins):
        figures = []
        for kind in ("setup", "hold"):
            values = [requirement(model.pins[pin], kind, clock_slew, data_slew) for pin in pins]
            values = [value for value in values if value is not None]
            figures.append(max(values) if values else None)
        return figures

    def output_load(mode, pin):
        return constraints[mode]["loads"].get(pin, 0.0)

    def output_figures(model, pins):
        early = []
        late = []
        for pin in pins:
            driver = model.pins[pin]
            own = {edge: driver.load(edge, True) for edge in EDGES}
            early += [d for arcs in output_arcs(driver, clock_slew, own).values()
                      for d, _ in arcs]
            load = {edge: driver.load(edge, False) + output_load(model.mode, pin)
                    for edge in EDGES}
            late += [d for arcs in output_arcs(driver, clock_slew, load).values()
                     for d, _ in arcs]
        return [min(early) if early else None, max(late) if late else None]

    shift_differs = []
    input_rows = []
    output_rows = []
    output_loads = set()
    for (pattern, clocks), pins in groups:
        direction = abstract.directions[pins[0]]
        if not clocks or reference.pins[pins[0]].clock:
            continue
        previous = None
        for mode in modes:
            figures = []
            for corner in ("SS", "FF"):
                model = models[(corner, mode)]
                figures += (input_figures(model, pins) if direction == "INPUT"
                            else output_figures(model, pins))
            if all(value is None for value in figures):
                continue
            if previous is not None:
                if [ps(v) for v in figures] == [ps(v) for v in previous]:
                    continue
                shift_differs.append(label(pattern, pins))
            previous = figures
            name = f"``{label(pattern, pins)}``" + ("" if mode == "func" else f" ({mode})")
            row = [name, clocks.replace(",", ", ")] + [ps(v) for v in figures]
            (input_rows if direction == "INPUT" else output_rows).append(row)
            if direction != "INPUT":
                output_loads.update(output_load(mode, pin) for pin in pins)

    loads = sentence_list(f"{load:g} fF" for load in sorted(output_loads))
    if shift_differs:
        mode_text = (f"The shift-mode models differ from the functional ones only in the "
                     f"groups marked (shift): {', '.join(shift_differs)}.")
    else:
        mode_text = ("The shift-mode models give the same figures to 0.1 ps for every group, "
                     "so one row stands for both modes.")
    document.part(
        "inputs",
        f"The setup and hold requirements of the inputs are listed below, in ps from the "
        f"rising edge at the macro's clock pin, so they contain the block's own clock "
        f"insertion delay. Each is the worst over the bits and both edges of its group in the "
        f"timing models of the views of {run}, read at a transition of {clock_slew:g} ps on "
        f"the clock pin and {data_slew:g} ps on the input. {mode_text}",
        table(["Group", "Clock", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], input_rows))
    document.part(
        "outputs",
        f"The clock-to-output delays are listed below in ps from the rising edge at the "
        f"macro's clock pin, from the same models at a clock transition of {clock_slew:g} ps. "
        f"The minimum is read at no load beyond the output pin's own, and the maximum at the "
        f"load that the block's constraints place on the port ({loads}).",
        table(["Group", "Clock", "Min SS", "Max SS", "Min FF", "Max FF"], output_rows))

    # Clock pins
    clock_pins = [pin for pin in signal_pins if reference.pins[pin].clock]
    reports = dict(read_clock_report(path) for path in args.clock_report)
    rows = []
    for pin in clock_pins:
        for corner in corners:
            for mode in modes:
                model = models.get((corner, mode))
                if model is None:
                    continue
                paths = tree_paths(model.pins[pin], clock_slew)
                shown = {key: ps(value) for key, value in paths.items()}
                functional = tree_paths(models[(corner, "func")].pins[pin], clock_slew)
                if mode != "func" and shown == {k: ps(v) for k, v in functional.items()}:
                    continue
                registers = reports.get(corner, {}).get(pin, {})
                rows.append([f"``{pin}``" + ("" if mode == "func" else f" ({mode})"), corner,
                             span([v for bounds in model.pins[pin].caps.values()
                                   for v in bounds], 2),
                             ps(paths.get("min_clock_tree_path")),
                             ps(paths.get("max_clock_tree_path")),
                             ps(registers.get("mean")), ps(registers.get("skew")),
                             ps(paths.get("minimum_period"))])
    document.part(
        "clocks",
        f"The clock pins are listed below by corner. Capacitance, insertion delay and "
        f"minimum period are those of the timing models in the views of {run}, at a transition "
        f"of {clock_slew:g} ps on the pin, the insertion delay being the shortest and "
        f"longest clock tree path that the models carry. The register mean and skew are "
        f"taken over the registers alone from the clock report of the same layout, midway "
        f"between early and late arrival. "
        + ("Rows marked with a mode differ from the functional mode."
           if any("(" in row[0] for row in rows)
           else "The shift-mode models give the same figures to 0.1 ps."),
        table(["Pin", "Corner", "Cap (fF)", "Insertion min", "Insertion max",
               "Register mean", "Register skew", "Min period"], rows))

    # Abutment of two instances
    limits = {}
    hold_rows = []
    setup_rows = []
    for bus, out_pattern, in_pattern, clock in ABUTMENTS:
        pairs = []
        for pin in signal_pins:
            if fnmatch.fnmatch(pin, out_pattern):
                partner = pin.replace("_out_", "_in_", 1)
                if partner not in reference.pins:
                    sys.exit(f"datasheet_tables: {pin} has no {partner}")
                pairs.append((pin, partner))
        if not pairs:
            sys.exit(f"datasheet_tables: no {bus} pins in the abstract")
        shown = {"hold": None, "setup": None}
        for mode in modes:
            period = constraints[mode]["periods"][clock]
            worst = {}
            for check, corner in (("hold", "FF"), ("setup", "SS")):
                model = models[(corner, mode)]
                margin_of = worst.setdefault(check, None)
                uncertainty = constraints[mode]["uncertainty"].get((clock, check), 0.0)
                for out_pin, in_pin in pairs:
                    driver = model.pins[out_pin]
                    receiver = model.pins[in_pin]
                    early = check == "hold"
                    load = {edge: driver.load(edge, early) + receiver.load(edge, early)
                            for edge in EDGES}
                    for edge, found in output_arcs(driver, clock_slew, load).items():
                        delay, slew = (min if early else max)(found)
                        point = {"related_pin_transition": clock_slew,
                                 "constrained_pin_transition": slew}
                        needs = [arc.tables[EDGES[edge][0]].at(point)
                                 for arc in receiver.arcs_of(f"{check}_rising")
                                 if EDGES[edge][0] in arc.tables]
                        if not needs:
                            sys.exit(f"datasheet_tables: {in_pin} has no {check} "
                                     f"requirement in {model.name}")
                        need = max(needs)
                        margin = (delay - need - uncertainty if early
                                  else period - delay - need - uncertainty)
                        if margin_of is None or margin < margin_of[0]:
                            margin_of = (margin, out_pin, delay, need, uncertainty)
                worst[check] = margin_of
            limit = limits.setdefault(bus, {"late": math.inf, "early": math.inf})
            limit["late"] = min(limit["late"], worst["hold"][0])
            limit["early"] = min(limit["early"], worst["setup"][0])
            title = "through bus" if bus == "thru" else "ring"
            name = title if mode == "func" else f"{title} ({mode})"
            margin, out_pin, delay, need, uncertainty = worst["hold"]
            row = [f"``{out_pin}``", ps(delay), ps(need), ps(uncertainty), ps(margin)]
            if row != shown["hold"]:
                hold_rows.append([name, clock] + row)
                shown["hold"] = row
            margin, out_pin, delay, need, uncertainty = worst["setup"]
            row = [f"``{out_pin}``", ps(period), ps(delay), ps(need), ps(uncertainty), ps(margin)]
            if row != shown["setup"]:
                setup_rows.append([name, clock] + row)
                shown["setup"] = row
    stated = {bus: {side: math.floor(value) for side, value in sides.items()}
              for bus, sides in limits.items()}
    document.part(
        "abutment",
        f"The skew that the chip's clock distribution may leave between the clock pins of "
        f"two neighbors is listed below for the views of {run}. Instance 0 lies west of "
        f"instance 1 and drives it, and a positive skew means that instance 1's clock "
        f"arrives later. Each limit holds in both modes and is rounded down to whole ps.",
        table(["Interface", "Clock", "Instance 1 later by", "Instance 1 earlier by"],
              [["through bus" if bus == "thru" else "ring", f"``{clock}``",
                f"{stated[bus]['late']} ps", f"{stated[bus]['early']:,} ps"]
               for bus, _, _, clock in ABUTMENTS]),
        f"The limits are derived from the timing models for the bit that binds, with the "
        f"driving output loaded by its own pin and the neighbor's input, the input "
        f"transition that this load gives, and a clock transition of {clock_slew:g} ps at "
        f"both pins. The block's own uncertainty is kept in both limits, because the "
        f"chip's timing applies the same to these paths for jitter. The ring's wire between "
        f"the two north edges only adds delay to these paths, and the through bus has none.",
        f"The late limit is the minimum clock-to-output at FF less the hold requirement and "
        f"the hold uncertainty, as listed below in ps. Rows marked with a mode differ from "
        f"the functional mode.",
        table(["Interface", "Clock", "Binding output", "Min out", "Hold", "Uncertainty",
               "Late limit"], hold_rows),
        f"The early limit is the period less the maximum clock-to-output at SS, the setup "
        f"requirement and the setup uncertainty, as listed below in ps.",
        table(["Interface", "Clock", "Binding output", "Period", "Max out", "Setup",
               "Uncertainty", "Early limit"], setup_rows))

    # Supply pins
    rows = []
    for pin in sorted(p for p in abstract.pins if p not in signal_pins):
        by_layer = defaultdict(list)
        for layer, box in abstract.pins[pin]:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            vertical = [b for b in boxes if b[3] - b[1] >= abstract.height / 2]
            horizontal = [b for b in boxes if b[2] - b[0] >= abstract.width / 2]
            stripes = vertical or horizontal
            if not stripes:
                rows.append([pin, abstract.uses[pin].lower(), layer, "", "", "", "",
                             f"{len(boxes)} shapes"])
                continue
            along = 0 if vertical else 1
            starts = sorted({round(b[along], 4) for b in stripes})
            widths = {round(b[along + 2] - b[along], 4) for b in stripes}
            pitches = {round(b - a, 4) for a, b in zip(starts, starts[1:])}
            extra = len(boxes) - len(stripes)
            rows.append([pin, abstract.uses[pin].lower(), layer,
                         "vertical" if vertical else "horizontal", len(starts),
                         ", ".join(f"{w:.3f}" for w in sorted(widths)),
                         ", ".join(f"{p:.3f}" for p in sorted(pitches)),
                         f"{starts[0]:.3f}" + (f" ({extra} end shapes)" if extra else "")])
    obstructed = sorted(abstract.obstructions,
                        key=lambda name: (not name.startswith("M"),
                                          int(name[1:]) if name[1:].isdigit() else 0, name))
    full = [layer for layer in obstructed
            if any(b[0] <= 0 and b[1] <= 0 and b[2] >= abstract.width and b[3] >= abstract.height
                   for b in abstract.obstructions[layer])]
    supply_layers = {row[2] for row in rows}
    blocked_supply = sorted(supply_layers & set(full))
    supply_text = (f"The abstract obstructs {sentence_list(full)} over the whole outline"
                   if full else "The abstract obstructs no layer over the whole outline")
    if set(obstructed) - set(full):
        supply_text += f", and {sentence_list(sorted(set(obstructed) - set(full)))} in part"
    supply_text += "."
    if blocked_supply:
        supply_text += (f" Because {sentence_list(blocked_supply)} is obstructed as well, the "
                        f"chip's straps on that layer can meet the block only on the pin "
                        f"stripes above, at their pitch and offset.")
    document.part(
        "supply",
        f"The supply pins of the abstract in the views of {run} are listed below. Offsets "
        f"are the first stripe's lower or left edge from the die origin, in um, and end "
        f"shapes are short pieces at the die edge beside the stripes.",
        table(["Pin", "Use", "Layer", "Stripes", "Count", "Width", "Pitch", "Offset"], rows),
        supply_text)

    # Scan chains
    if args.out:
        cells = read_cell_directions(args.cell_lef)
        instances, ports = read_netlist(args.netlist, cells)
        chain_count = len([p for p in ports if base_name(p) == "scan_in"])
        chains, flop_count, on_chains = trace_chains(instances, ports, cells, chain_count)
        faults = [f"chain {k} {fault}" for k, (_, fault) in enumerate(chains) if fault]
        if faults:
            sys.exit(f"datasheet_tables: {faults[0]}")
        rows = []
        for chain, (length, _) in enumerate(chains):
            clocks = related_clocks(reference.pins[f"scan_in[{chain}]"])
            rows.append([chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``",
                         ", ".join(clocks), length])
        settings = sentence_list(
            f"{constraints[mode]['scan_en']} in the {'functional' if mode == 'func' else mode} "
            f"mode" for mode in modes if constraints[mode]["scan_en"] is not None)
        document.part(
            "scan",
            f"The scan chains of the netlist in the views of {run} are listed below, each "
            f"traced from its input through buffers to its output. The clock is the one "
            f"that the timing model gives the chain's input.",
            table(["Chain", "Input", "Output", "Clock", "Flops"], rows),
            f"The chains hold {on_chains:,} of the netlist's {flop_count:,} scan flops. The "
            f"block's constraints hold ``scan_en`` at {settings}.")

    # Output files
    if args.out:
        command = textwrap.fill(shown_command(sys.argv), 72,
                                initial_indent="   ", subsequent_indent="     ",
                                break_long_words=False, break_on_hyphens=False)
        header = (
            "..\n"
            "   ==============================================================\n"
            f"   {os.path.basename(args.out)}\n"
            "   Tables of the integration notes from the hand-off views\n"
            "   ==============================================================\n\n"
            ".. Generated by make datasheet, do not edit. The command was as\n"
            "   below, with the process kit's files by file name. The rule passes\n"
            "   their paths from the flow's settings.\n\n"
            f"{command}\n")
        with open(args.out, "w") as handle:
            handle.write(header + "\n" + "\n\n".join(document.parts) + "\n")
    if args.skew_out:
        with open(args.skew_out, "w") as handle:
            handle.write(f"# Neighbor skew of the integration notes, from {args.lef}\n")
            handle.write(f"set clock_transition {clock_slew:g}\n")
            for bus in stated:
                handle.write(f"set hold_skew({bus})  {stated[bus]['late']}\n")
                handle.write(f"set setup_skew({bus}) {stated[bus]['early']}\n")


if __name__ == "__main__":
    main()
