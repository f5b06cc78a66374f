#!/usr/bin/env python3
# ==============================================================
# gating_share.py
# Registers by unit, clock root and clock gate
# ==============================================================

"""Registers of a netlist with the clock port and the clock gate behind
which each stands, traced through buffers, inverters and gates."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
FF_RE = re.compile(r"^\s*(ff|latch)\s*\(")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
CLOCK_RE = re.compile(r"^\s*clock\s*:\s*\"?true\"?\s*;")
ICG_RE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
BUS_RE = re.compile(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)")

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);")
INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]+)?\s*\)")


# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    """{cell: {"pins": {pin: direction}, "register": bool, "gate": bool, "clock": pin}}"""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with open_text(path) as lib:
            for line in lib:
                if match := CELL_RE.match(line):
                    cell = cells.setdefault(match[1], {"pins": {}, "register": False, "gate": False, "clock": None})
                    cell_depth, pin = depth, None
                elif cell is not None:
                    if match := PIN_RE.match(line) or BUS_RE.match(line):
                        pin, pin_depth = match[1], depth
                    elif FF_RE.match(line):
                        cell["register"] = True
                    elif ICG_RE.match(line):
                        cell["gate"] = True
                    elif pin and (match := DIRECTION_RE.match(line)):
                        cell["pins"][pin] = match[1]
                    elif pin and CLOCK_RE.match(line):
                        cell["clock"] = pin
                depth += line.count("{") - line.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

def plain(name):
    """An escaped Verilog name without its backslash and closing space."""
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    """Ports by direction and instances as (name, cell, {pin: net})."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    ports, instances = {}, []
    body = text[text.index(";") + 1:]
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "assign")):
            continue
        if match := PORT_RE.match(statement + ";"):
            for name in match[3].split(","):
                ports[plain(name)] = match[1]
            continue
        if match := INSTANCE_RE.match(statement):
            pins = {pin: plain(net) for pin, net in CONNECTION_RE.findall(match[3])
                    if net and not net.startswith("{")}
            instances.append((plain(match[2]), match[1], pins))
    return ports, instances


# --------------------------------------------------------------
# Clock trace
# --------------------------------------------------------------

def unit_of(name):
    parts = [re.sub(r"\[\d+\]", "", part) for part in name.split(".")]
    return parts[0], ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def trace(net, drivers, cells, ports):
    """The port that a clock net comes from and the gates on the way."""
    gates = []
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in ports:
            return net, gates
        driver = drivers.get(net)
        if driver is None:
            return None, gates
        name, cell, pins = driver
        model = cells[cell]
        inputs = [pin for pin, direction in model["pins"].items() if direction == "input" and pin in pins]
        if model["gate"]:
            gates.append(name)
            net = pins[model["clock"]]
        elif len(inputs) == 1:
            net = pins[inputs[0]]
        else:
            return f"logic:{name}", gates
    return None, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--out", required=True, help="TSV, one row a register")
    parser.add_argument("--gates-out", required=True, help="TSV, one row a clock gate")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    ports, instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"gating_share: no instance in {args.netlist}")
    missing = sorted({cell for _, cell, _ in instances} - cells.keys())
    if missing:
        sys.exit(f"gating_share: no Liberty for {', '.join(missing[:5])}")

    drivers = {}
    for name, cell, pins in instances:
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin) == "output":
                drivers[net] = (name, cell, pins)

    rows = []
    for name, cell, pins in instances:
        model = cells[cell]
        if not model["register"] or model["gate"]:
            continue
        root, gates = trace(pins.get(model["clock"], ""), drivers, cells, ports)
        if root is None or root.startswith("logic:"):
            sys.exit(f"gating_share: the clock of {name} does not trace back to a port ({root})")
        unit, group = unit_of(name)
        rows.append((unit, group, root, gates[0] if gates else "-", name))

    with open(args.out, "w") as table:
        table.write("unit\tgroup\tclock\tgate\tregister\n")
        for row in sorted(rows):
            table.write("\t".join(row) + "\n")

    # Clock and output pin of each gate, for the activity of both
    behind = Counter(row[3] for row in rows if row[3] != "-")
    with open(args.gates_out, "w") as table:
        table.write("gate\tcell\tclock_pin\toutput_pin\tregisters\n")
        for name, cell, pins in instances:
            model = cells[cell]
            if model["gate"]:
                output = next(pin for pin, direction in model["pins"].items() if direction == "output")
                table.write(f"{name}\t{cell}\t{model['clock']}\t{output}\t{behind[name]}\n")

    count = Counter((row[2], row[3] != "-") for row in rows)
    print(f"gating_share: {len(rows)} registers, "
          + ", ".join(f"{clock} {'gated' if gated else 'ungated'} {number}"
                      for (clock, gated), number in sorted(count.items())))


if __name__ == "__main__":
    main()
