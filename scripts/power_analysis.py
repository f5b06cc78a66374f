#!/usr/bin/env python3
# ==============================================================
# power_analysis.py
# Power by unit, register group, clock level and Vt
# ==============================================================

"""Power tables of a layout from the per-cell dumps of one power run."""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gating_share import read_liberty, read_netlist  # noqa: E402

CASES = ("sustained", "idle")
# clk takes the period of the window file, the grade's
CLOCK_PORTS = {"clk": 0.941e-9, "ring_clk": 10e-9}
VT_CLASSES = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
SLACK_BINS = ((25, "< 25"), (50, "25-50"), (100, "50-100"), (200, "100-200"), (None, "> 200"))
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
PORT_UNITS = (("thru_out", "u_thru"), ("sym_", "u_drain.u_output"), ("ring_out", "u_ring"))

# --------------------------------------------------------------
# Gate enables read from the RTL
# --------------------------------------------------------------

# Register group (regular expression on the group name), the existing
# RTL signal that could open its gate, and the register bits whose Q
# carries that signal or stands for it in the window. Without bits the
# duty is taken as 1 - D==Q, the least that any enable can have. An
# enable that starts with "none" or "gated" gives no new candidate.
ENABLES = [
    (r"u_thru\.stage[12]_q", "none, thru_out repeats thru_in on every edge", []),
    (r"u_front\.u_correlator\.history", "gated on word_valid", ["u_front.u_correlator.tag_valid[0]"]),
    (r"u_front\.u_correlator\.(uw_|tag_)", "gated on word_slot", []),
    (r"u_front\.u_correlator\.s1_", "tag_valid[0] (word_valid a cycle later)",
     ["u_front.u_correlator.tag_valid[0]"]),
    (r"u_front\.u_correlator\.s2_", "tag_valid[1]", ["u_front.u_correlator.tag_valid[1]"]),
    (r"u_front\.u_correlator\.s3_", "tag_valid[2]", ["u_front.u_correlator.tag_valid[2]"]),
    (r"u_front\.u_correlator\.corr_", "tag_valid[2] (corr_valid a cycle later)",
     ["u_front.u_correlator.tag_valid[2]"]),
    (r"u_front\.u_search\.(win_|ctx_|s2_word|s2_buf|s2_edge)", "gated on corr_valid", ["u_front.u_search.s2_valid"]),
    (r"u_front\.u_search\.(cap_|end_)", "pre_hit | post_hit (cap_valid a cycle later)",
     ["u_front.u_search.cap_valid"]),
    (r"u_front\.u_search\.", "s2_valid", ["u_front.u_search.s2_valid"]),
    (r"u_front\.u_ingest\.in_data", "smp_tvalid (word_valid)", ["u_front.u_correlator.tag_valid[0]"]),
    (r"u_front\.u_ingest\.buf_wr_data", "any buf_wr_en (the write request)",
     ["+u_front.u_ingest.buf_wr_en[0]", "+u_front.u_ingest.buf_wr_en[1]", "+u_front.u_ingest.buf_wr_en[2]"]),
    (r"u_front\.u_ingest\.edge_", "fill open and fill close (load enables)", []),
    (r"u_front\.u_ingest\.", "fill open (load enable)", []),
    (r"u_front\.u_estimator\.(pre_|job_|engine_)", "cap_valid (load enable)", ["u_front.u_search.cap_valid"]),
    (r"u_front\.u_estimator\.est_", "engine_finish (est_valid a cycle later)", ["u_front.u_estimator.est_valid"]),
    (r"u_front\.u_estimator\.", "gated on the estimator's enable", []),
    (r"u_front\.(det|miss|drop)_count", "count strobes", []),
    (r"u_front\.last_", "est_valid", ["u_front.u_estimator.est_valid"]),
    (r"u_front\.reject_", "end_valid", []),
    (r"(g_buffer\[\d\])\.u_buffer\.capture_q", "rd_valid_q (load enable)",
     [r"\1.u_buffer.rd_valid_q[0]", r"\1.u_buffer.rd_valid_q[1]"]),
    (r"g_buffer\[\d\]\.u_buffer\.wd_q", "gated on wr_en", []),
    (r"(g_buffer\[\d\])\.u_buffer\.addr_q", "bank_write | bank_read (next ce_q)", []),
    (r"u_drain\.queue_q", "est_valid and launch (load enables)", []),
    (r"u_drain\.token_", "none, they make the drain gate's enable", []),
    (r"u_drain\.u_output\.", "run_q (drain beat)", ["u_drain.u_output.sym_tvalid"]),
    (r"u_drain\.(u_read_seq\.nw_q|beats_left_q|dphi_q|phase_q)", "launch (load enable)", []),
    (r"u_drain\.", "gated on the drain's enable", []),
    (r"u_config\.(hold|snapshot)_q", "cfg_load, sts_load (load enables)", []),
    (r"u_config\.", "cfg_start, cfg_load (load enables)", []),
    (r"u_ring\.", "ring frame strobes (ring_clk)", []),
]


def enable_of(group):
    for pattern, text, evidence in ENABLES:
        if match := re.match(pattern, group):
            return text, [match.expand(name) for name in evidence]
    return "", []


# --------------------------------------------------------------
# Combinational blocks and the registers that capture them
# --------------------------------------------------------------

# Block, capture groups (regular expression), the evidence of the cycles
# in which its result is used, and what the RTL does with it. Evidence
# is "search" for the correlator's search words, "gate:NAME" for the
# share of edges that a clock gate passes, or register bits.
BLOCKS = [
    ("Correlator group sums (stage 1)", r"u_front\.u_correlator\.s1_", "search",
     "taken only by the search window and the postamble capture"),
    ("Correlator A and B (stage 2)", r"u_front\.u_correlator\.s2_", "search", "as stage 1"),
    ("Correlator squares (stage 3)", r"u_front\.u_correlator\.s3_", "search", "as stage 1"),
    ("Correlator magnitude (stage 4)", r"u_front\.u_correlator\.corr_", "search", "as stage 1"),
    ("Correlator history", r"u_front\.u_correlator\.history", "search",
     "feeds stage 1; its newest word is also the before-edge word"),
    ("Peak refinement and captures", r"u_front\.u_search\.", ["u_front.u_search.cap_valid"],
     "captures load on pre_hit or post_hit"),
    ("Estimator arithmetic (CORDIC, divider, multipliers)", r"u_front\.u_estimator\.",
     "gate:u_front.u_estimator.u_est_gate.u_icg", "results taken once a burst"),
    ("Timing accumulator", r"u_drain\.u_timing_acc\.", ["u_drain.u_output.sym_tvalid"], "every drain beat"),
    ("Read sequencer and window", r"u_drain\.(u_read_seq|u_window)\.", ["u_drain.u_output.sym_tvalid"],
     "every drain beat"),
    ("Farrow interpolators", r"u_drain\.g_lane\[\d\]\.u_farrow\.", ["u_drain.u_output.sym_tvalid"],
     "every drain beat"),
    ("Derotators", r"u_drain\.g_lane\[\d\]\.u_derotator\.", ["u_drain.u_output.sym_tvalid"],
     "every drain beat"),
    ("Phase accumulator and sine table", r"u_drain\.u_phase_acc\.", ["u_drain.u_output.sym_tvalid"],
     "every drain beat"),
    ("Reciprocal", r"u_config\.u_recip\.", ["u_config.busy_q"], "after a commit only"),
]


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

def clean(name):
    return name.replace("\\", "")


def read_cells(path):
    # OpenROAD's timer writes the escapes of bus brackets in names as they
    # stand, which JSON does not allow, so they are dropped first
    text = re.sub(r'\\+([^"\\/bfnrtu])', r"\1", Path(path).read_text())
    return {clean(cell["name"]): cell for cell in json.loads(text)}


def read_pins(path):
    pins = {}
    with open(path) as table:
        next(table)
        for line in table:
            pin, direction, net, density, duty = line.rstrip("\n").split("\t")
            pins[clean(pin)] = (direction, net, float(density), float(duty))
    return pins


def read_areas(paths):
    areas, master = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                areas[master] = float(words[1]) * float(words[3])
    return areas


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    """Unit row of an instance or register group."""
    if name.startswith("port "):
        port = name[5:]
        return next((unit for prefix, unit in PORT_UNITS if port.startswith(prefix)), "top")
    parts = name.split(".")
    top = parts[0]
    if top.startswith("spare_"):
        return "spares"
    if top.startswith("u_reset_"):
        return "resets"
    if top in ("u_front", "u_drain") and len(parts) > 2:
        second = re.sub(r"\[\d+\]", "", parts[1])
        if second.endswith("_gate"):
            return f"{top}, own"
        if second == "g_lane":
            second = "g_lane." + parts[2]
        return f"{top}.{second}"
    if top in ("u_front", "u_drain"):
        return f"{top}, own"
    if top.startswith(("g_buffer", "u_thru", "u_config", "u_ring")):
        return top
    return "top"


# --------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------

class Design:
    def __init__(self, netlist, libs, macro):
        self.cells = read_liberty(libs)
        self.ports, instances = read_netlist(netlist)
        self.macro = macro
        self.instances = {name: (cell, pins) for name, cell, pins in instances}
        self.drivers, self.loads = {}, defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.trace_clocks()
        self.label_logic()

    def direction(self, cell, pin):
        return self.cells[cell]["pins"].get(pin)

    def kind(self, name):
        cell = self.instances[name][0]
        model = self.cells[cell]
        if cell == self.macro:
            return "sram"
        if model["gate"]:
            return "gate"
        if model["register"]:
            return "register"
        if name in self.clock_level:
            return "tree"
        return "logic"

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [pin for pin in pins if self.direction(cell, pin) == "input"]

    def output_net(self, name):
        cell, pins = self.instances[name]
        return next((net for pin, net in pins.items() if self.direction(cell, pin) == "output"), None)

    def trace_clocks(self):
        """Level of each tree cell from its port, the gate above each sink."""
        self.clock_level, self.clock_domain = {}, {}
        self.sink_gate, self.sink_domain = {}, {}
        for port in CLOCK_PORTS:
            frontier = [(port, 0, None)]
            while frontier:
                net, level, gate = frontier.pop()
                for name, pin in self.loads.get(net, []):
                    cell = self.instances[name][0]
                    model = self.cells[cell]
                    if model["gate"] and pin == model["clock"]:
                        self.clock_level[name], self.clock_domain[name] = level + 1, port
                        frontier.append((self.output_net(name), level + 1, name))
                    elif model["register"] or cell == self.macro:
                        self.sink_gate[name], self.sink_domain[name] = gate, port
                    elif len(self.inputs(name)) == 1 and name not in self.clock_level:
                        self.clock_level[name], self.clock_domain[name] = level + 1, port
                        frontier.append((self.output_net(name), level + 1, gate))

    def label_logic(self):
        """Each logic cell takes the group of the nearest register, SRAM,
        gate or port that its output reaches."""
        self.label = {}
        frontier = []
        for name, (cell, pins) in sorted(self.instances.items()):
            model = self.cells[cell]
            if not (model["register"] or model["gate"] or cell == self.macro):
                continue
            group = group_of(name)
            for pin in self.inputs(name):
                if pin != model["clock"]:
                    frontier.append((pins[pin], group))
        for net in sorted(self.drivers):
            port = re.sub(r"\[\d+\]$", "", net)
            if self.ports.get(port) == "output":
                frontier.append((net, "port " + port))
        while frontier:
            following = []
            for net, group in frontier:
                driver = self.drivers.get(net)
                if driver is None:
                    continue
                name = driver[0]
                if name in self.label or self.kind(name) != "logic":
                    continue
                self.label[name] = group
                cell, pins = self.instances[name]
                following.extend((pins[pin], group) for pin in self.inputs(name))
            frontier = following
        # Cells whose output drives nothing take the group of their driver
        for name in self.instances:
            if self.kind(name) != "logic" or name in self.label:
                continue
            cell, pins = self.instances[name]
            drivers = [self.drivers.get(pins[pin]) for pin in self.inputs(name)]
            sources = [driver[0] for driver in drivers if driver]
            if name.startswith("spare_"):
                self.label[name] = "spares"
            elif sources and self.kind(sources[0]) in ("register", "gate"):
                self.label[name] = group_of(sources[0])
            elif sources and sources[0] in self.label:
                self.label[name] = self.label[sources[0]]
            else:
                self.label[name] = "unreached"


# --------------------------------------------------------------
# Tables
# --------------------------------------------------------------

def mw(value):
    return value * 1e3


def rst_table(title, header, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule,
             "  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(header, aligns, widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def fmt(value, digits=2):
    return f"{value:.{digits}f}"


def pct(value):
    return "-" if value is None else f"{100 * value:.1f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cell areas")
    parser.add_argument("--window", required=True)
    parser.add_argument("--dumps", required=True, help="folder of the per-cell dumps")
    parser.add_argument("--reports", required=True, help="folder of the power-reports JSON")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--slot-words", type=int, default=512, help="words of a workload slot")
    parser.add_argument("--search-words", type=int, default=18,
                        help="words of a slot whose correlation the search takes")
    parser.add_argument("--search-open", type=int, default=54,
                        help="words of a slot in which the correlator must run for the search")
    parser.add_argument("--history-bits", type=int, default=992)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dumps, reports = Path(args.dumps), Path(args.reports)
    design = Design(args.netlist, args.lib, args.macro)
    power = {case: read_cells(dumps / f"{case}_TT.cells.json") for case in CASES}
    pins = {case: read_pins(dumps / f"{case}_TT.pins.tsv") for case in CASES}
    totals = {case: json.loads((reports / f"{case}_TT.json").read_text()) for case in CASES}
    window = Path(args.window).read_text().split()
    period = float(window[0]) * 1e-9
    CLOCK_PORTS["clk"] = period
    out = []

    def cell_power(case, name, part="total"):
        cell = power[case].get(name)
        return cell[part] if cell else 0.0

    kinds = {name: design.kind(name) for name in design.instances}
    missing = [name for name in design.instances if name not in power["sustained"]]
    if missing:
        sys.exit(f"power_analysis: {len(missing)} cells without power, such as {missing[:3]}")

    # ----------------------------------------------------------
    # Units by cell group
    # ----------------------------------------------------------

    columns = ("register", "clock", "logic")
    by_unit = {case: defaultdict(Counter) for case in CASES}
    for name, kind in kinds.items():
        if kind == "sram":
            continue
        if kind == "tree":
            unit, column = "clock tree", "clock"
        elif kind == "gate":
            unit, column = unit_of(name), "clock"
        elif kind == "register":
            unit, column = unit_of(group_of(name)), "register"
        else:
            unit, column = unit_of(design.label[name]), "logic"
        for case in CASES:
            by_unit[case][unit][column] += cell_power(case, name)

    units = sorted(set(by_unit["sustained"]) | set(by_unit["idle"]),
                   key=lambda unit: -sum(by_unit["sustained"][unit].values()))
    rows = []
    sums = {case: Counter() for case in CASES}
    for unit in units:
        row = [unit]
        for case in CASES:
            values = by_unit[case][unit]
            row += [fmt(mw(values[column])) for column in columns] + [fmt(mw(sum(values.values())))]
            sums[case].update(values)
        rows.append(row)
    rows.append(["All"] + [fmt(mw(value)) for case in CASES
                           for value in [sums[case][column] for column in columns] + [sum(sums[case].values())]])
    out.append(rst_table("Units by cell group, TT, mW (registers, clock network, combinational logic):",
                         ["Unit", "Reg, sust", "Clock, sust", "Logic, sust", "Total, sust",
                          "Reg, idle", "Clock, idle", "Logic, idle", "Total, idle"], rows))

    # Reconciliation with power-reports
    rows = []
    for case in CASES:
        report = totals[case]
        logic = sum(report[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
        measured = sum(sums[case].values())
        rows.append([case, fmt(mw(report["Sequential"]["total"])), fmt(mw(report["Clock"]["total"])),
                     fmt(mw(report["Combinational"]["total"])), fmt(mw(logic), 3), fmt(mw(measured), 3),
                     fmt(mw(measured - logic), 3)])
    out.append(rst_table("Reconciliation with the power reports, TT, mW:",
                         ["Case", "Sequential", "Clock", "Combinational", "Logic, report", "Sum of cells",
                          "Gap"], rows))

    # ----------------------------------------------------------
    # Clock network by level
    # ----------------------------------------------------------

    levels = defaultdict(lambda: {"cells": 0, "gates": 0, "sustained": 0.0, "idle": 0.0, "masters": Counter()})
    for name, level in design.clock_level.items():
        entry = levels[(design.clock_domain[name], level)]
        entry["gates" if kinds[name] == "gate" else "cells"] += 1
        entry["masters"][design.instances[name][0].replace("_ASAP7_75t", "")] += 1
        for case in CASES:
            entry[case] += cell_power(case, name)
    rows = []
    for (domain, level), entry in sorted(levels.items()):
        masters = ", ".join(f"{count} {master}" for master, count in entry["masters"].most_common(3))
        rows.append([domain, level, entry["cells"], entry["gates"], fmt(mw(entry["sustained"]), 3),
                     fmt(mw(entry["idle"]), 3), masters])
    rows.append(["All", "", sum(entry["cells"] for entry in levels.values()),
                 sum(entry["gates"] for entry in levels.values()),
                 fmt(mw(sum(entry["sustained"] for entry in levels.values())), 3),
                 fmt(mw(sum(entry["idle"] for entry in levels.values())), 3), ""])
    out.append(rst_table("Clock network by level from the port, TT, mW:",
                         ["Clock", "Level", "Buffers", "Gates", "Sustained", "Idle", "Masters"], rows,
                         ["<", ">", ">", ">", ">", ">", "<"]))

    # ----------------------------------------------------------
    # Register groups
    # ----------------------------------------------------------

    registers = [name for name, kind in kinds.items() if kind == "register"]

    def register_pins(name):
        cell, connections = design.instances[name]
        model = design.cells[cell]
        output = next(pin for pin, direction in model["pins"].items()
                      if direction == "output" and pin in connections)
        return model["clock"], output

    # Clock-pin energy of an edge for each master, from quiet registers
    # of the idle case (clock running, D and Q still)
    energies = defaultdict(list)
    for name in registers:
        clock, output = register_pins(name)
        clock_density = pins["idle"][f"{name}/{clock}"][2]
        data = pins["idle"].get(f"{name}/D", ("", "", 0.0, 0.0))[2]
        if clock_density > 0 and pins["idle"][f"{name}/{output}"][2] == 0 and data == 0:
            energies[design.instances[name][0]].append(
                cell_power("idle", name, "internal") / (clock_density / 2))
    energy = {master: statistics.median(values) for master, values in energies.items()}
    fallback = statistics.median(value for values in energies.values() for value in values)

    leaf_fanout = Counter()
    for name in design.sink_gate:
        cell, connections = design.instances[name]
        clock_pin = design.cells[cell]["clock"]
        leaf_fanout[connections[clock_pin]] += 1

    def leaf_share(case, name):
        cell, connections = design.instances[name]
        net = connections[design.cells[cell]["clock"]]
        driver = design.drivers.get(net)
        if not driver or driver[0] not in design.clock_level:
            return 0.0
        leaf = driver[0]
        return (cell_power(case, leaf, "internal") + cell_power(case, leaf, "switching")) / leaf_fanout[net]

    groups = defaultdict(lambda: {"bits": 0, "gated": 0, "domain": "", "clock": {c: 0.0 for c in CASES},
                                  "toggle": {c: 0.0 for c in CASES}, "power": Counter(), "pin": Counter(),
                                  "leaf": Counter(), "names": []})
    ratio_worst = (0.0, "")
    for name in registers:
        group = groups[group_of(name)]
        clock, output = register_pins(name)
        group["bits"] += 1
        group["gated"] += design.sink_gate.get(name) is not None
        group["domain"] = design.sink_domain.get(name, "?")
        group["names"].append(name)
        master_energy = energy.get(design.instances[name][0], fallback)
        for case in CASES:
            clock_density = pins[case][f"{name}/{clock}"][2]
            toggle = pins[case][f"{name}/{output}"][2]
            group["clock"][case] += clock_density / 2
            group["toggle"][case] += toggle
            group["power"][case] += cell_power(case, name)
            group["pin"][case] += master_energy * clock_density / 2
            group["leaf"][case] += leaf_share(case, name)
            if clock_density > 0 and toggle / (clock_density / 2) > ratio_worst[0]:
                ratio_worst = (toggle / (clock_density / 2), f"{name} ({case})")

    # A flop simulated without delays changes Q at a rising edge only
    if ratio_worst[0] > 1.001:
        sys.exit(f"power_analysis: {ratio_worst[1]} toggles {ratio_worst[0]:.3f} times a rising clock edge")

    def edges_per_cycle(group, case):
        return group["clock"][case] / group["bits"] * CLOCK_PORTS.get(group["domain"], period)

    def same_share(group, case):
        if group["clock"][case] == 0:
            return None
        return 1 - group["toggle"][case] / group["clock"][case]

    bits = {re.sub(r"\$.*$", "", name): name for name in registers}

    def q_duty(bit, case):
        """Share of the window in which Q of a register bit is 1."""
        name = bits.get(bit)
        if name is None:
            sys.exit(f"power_analysis: no register {bit}")
        output = register_pins(name)[1]
        duty = pins[case][f"{name}/{output}"][3]
        return 1 - duty if output == "QN" else duty

    # Bits marked + are exclusive strobes whose duties add up, the
    # others stand for one signal and are averaged
    def evidence_duty(evidence, case):
        if not evidence:
            return None
        if all(bit.startswith("+") for bit in evidence):
            return min(1.0, sum(q_duty(bit[1:], case) for bit in evidence))
        return statistics.mean(q_duty(bit, case) for bit in evidence)

    listed = [name for name, group in groups.items()
              if group["power"]["sustained"] >= 0.05e-3 or group["bits"] >= 32]
    listed.sort(key=lambda name: -groups[name]["power"]["sustained"])
    rows = []
    candidates = []
    for name in listed:
        group = groups[name]
        enable, evidence = enable_of(name)
        row = [name, group["bits"], "yes" if group["gated"] == group["bits"] else
               ("no" if group["gated"] == 0 else f"{group['gated']}")]
        for case in CASES:
            row += [fmt(edges_per_cycle(group, case), 2), pct(same_share(group, case)),
                    fmt(mw(group["power"][case]), 2)]
        duties, bound = {}, not evidence
        for case in CASES:
            duty = evidence_duty(evidence, case)
            share = same_share(group, case)
            if duty is None and share is not None:
                duty = 1 - share
            duties[case] = duty
        row += [("at least " if bound else "") + pct(duties["sustained"]), enable]
        rows.append(row)
        if enable.startswith(("none", "gated")):
            continue
        saving = {case: 0.0 if duties[case] is None else
                  (1 - duties[case]) * (group["pin"][case] + group["leaf"][case]) for case in CASES}
        candidates.append((name, group, enable, duties, saving, bound))
    out.append(rst_table(
        "Register groups of at least 0.05 mW or 32 bits, TT (edges a cycle at the clock pin, D==Q share, "
        "power in mW, enable duty on the sustained workload):",
        ["Group", "Bits", "Gated", "Edges, sust", "D==Q, sust", "mW, sust", "Edges, idle", "D==Q, idle",
         "mW, idle", "Enable duty", "Enable"], rows,
        ["<", ">", ">", ">", ">", ">", ">", ">", ">", ">", "<"]))

    rest = defaultdict(lambda: [0, Counter()])
    for name, group in groups.items():
        if name not in listed:
            unit = unit_of(name)
            rest[unit][0] += group["bits"]
            rest[unit][1].update(group["power"])
    rows = [[unit, bits, fmt(mw(values["sustained"])), fmt(mw(values["idle"]))]
            for unit, (bits, values) in sorted(rest.items(), key=lambda item: -item[1][1]["sustained"])]
    out.append(rst_table("Other register groups by unit, TT, mW:", ["Unit", "Bits", "Sustained", "Idle"], rows))

    # D==Q check
    checks = ["u_thru.stage1_q", "u_thru.stage2_q", "u_front.u_ingest.in_data", "u_drain.beats_left_q",
              "u_drain.run_q", "u_config.hold_q"]
    rows = []
    for name in checks:
        if name in groups:
            group = groups[name]
            rows.append([name, group["bits"], fmt(group["clock"]["sustained"] * period / group["bits"], 3),
                         fmt(group["toggle"]["sustained"] * period / group["bits"], 3),
                         pct(same_share(group, "sustained"))])
    out.append(rst_table(
        f"Check of the D==Q share, sustained (rising clock edges and Q toggles a clk cycle, a bit); "
        f"the largest ratio of Q toggles to rising clock edges over every register is "
        f"{ratio_worst[0]:.3f}, at {ratio_worst[1]}:",
        ["Group", "Bits", "Edges", "Q toggles", "D==Q"], rows))

    rows = [[master.replace("_ASAP7_75t", ""), len(energies[master]), fmt(energy[master] * 1e15, 2)]
            for master in sorted(energy)]
    out.append(rst_table("Clock-pin energy of an edge at TT, from quiet registers of the idle case, fJ:",
                         ["Master", "Registers", "fJ"], rows))

    # ----------------------------------------------------------
    # Gate candidates
    # ----------------------------------------------------------

    candidates.sort(key=lambda item: -(item[4]["sustained"] + item[4]["idle"]))
    rows = []
    for name, group, enable, duties, saving, bound in candidates[:25]:
        if saving["sustained"] + saving["idle"] < 0.01e-3:
            continue
        rows.append([name, group["bits"], ("at least " if bound else "") + pct(duties["sustained"]),
                     pct(duties["idle"]),
                     fmt(mw(group["pin"]["sustained"] + group["leaf"]["sustained"])),
                     fmt(mw(saving["sustained"])), fmt(mw(saving["idle"])), enable])
    rows.append(["All listed", "", "", "", "", fmt(mw(sum(item[4]["sustained"] for item in candidates[:25]))),
                 fmt(mw(sum(item[4]["idle"] for item in candidates[:25]))), ""])
    out.append(rst_table(
        "Clock-gate candidates, TT, mW: saving = (1 - enable duty) x (clock-pin internal power + "
        "share of the leaf buffer's power):",
        ["Group", "Bits", "Duty, sust", "Duty, idle", "Clock mW, sust", "Saving, sust", "Saving, idle",
         "Enable"], rows, ["<", ">", ">", ">", ">", ">", ">", "<"]))

    # ----------------------------------------------------------
    # Combinational blocks
    # ----------------------------------------------------------

    logic_by_group = {case: Counter() for case in CASES}
    cells_by_group = Counter()
    for name, kind in kinds.items():
        if kind == "logic":
            cells_by_group[design.label[name]] += 1
            for case in CASES:
                logic_by_group[case][design.label[name]] += cell_power(case, name)
    rows = []
    for name, value in logic_by_group["sustained"].most_common(25):
        rows.append([name, cells_by_group[name], fmt(mw(value), 3), fmt(mw(logic_by_group["idle"][name]), 3)])
    out.append(rst_table("Combinational logic by the register group that captures it, TT, mW:",
                         ["Capture group", "Cells", "Sustained", "Idle"], rows))

    def gate_share(gate, case):
        cell, connections = design.instances[gate]
        model = design.cells[cell]
        output = next(pin for pin, direction in model["pins"].items() if direction == "output")
        clock = pins[case][f"{gate}/{model['clock']}"][2]
        return pins[case][f"{gate}/{output}"][2] / clock if clock else None

    search_share = args.search_words / args.slot_words
    rows = []
    for block, pattern, evidence, reading in BLOCKS:
        members = [group for group in logic_by_group["sustained"] if re.match(pattern, group)]
        sustained = sum(logic_by_group["sustained"][group] for group in members)
        idle = sum(logic_by_group["idle"][group] for group in members)
        cells = sum(cells_by_group[group] for group in members)
        if evidence == "search":
            used, source = search_share, f"{args.search_words} of {args.slot_words} words"
        elif isinstance(evidence, str):
            used, source = gate_share(evidence[5:], "sustained"), "gate " + evidence.split(".")[-2]
        else:
            used, source = evidence_duty(evidence, "sustained"), evidence[0].split(".")[-1]
        rows.append([block, cells, fmt(mw(sustained)), fmt(mw(idle), 3), pct(1 - used),
                     f"{source} {pct(used)}", reading])
    out.append(rst_table("Wide combinational blocks by the registers that capture them, TT, mW, with the "
                         "share of sustained cycles in which the result is not used:",
                         ["Block", "Cells", "Sustained", "Idle", "Unused", "Evidence", "RTL"], rows,
                         ["<", ">", ">", ">", ">", "<", "<"]))

    # The newest history word is also the before-edge word, and the
    # unique-word selects load on their own gate, so both keep running
    def newest_word(name):
        index = re.search(r"history\[(\d+)\]", name)
        return index is not None and int(index[1]) >= args.history_bits - 64

    held = {case: 0.0 for case in CASES}
    for name, kind in kinds.items():
        if kind == "register":
            group = group_of(name)
            if group.startswith("u_front.u_correlator.") and not re.match(r".*\.(uw_|tag_)", group) \
                    and not newest_word(name):
                for case in CASES:
                    held[case] += cell_power(case, name)
        elif kind == "logic" and re.match(r"u_front\.u_correlator\.(history|s[123]_|corr_)", design.label[name]):
            for case in CASES:
                held[case] += cell_power(case, name)
    closed = 1 - args.search_open / args.slot_words
    out.append(rst_table(
        f"Correlator behind a search-window gate, TT, mW: open for {args.search_open} of {args.slot_words} "
        f"words of a slot on the sustained workload and closed idle, saving the closed share of the power "
        f"of its history (but the newest word), stages and their logic:",
        ["Case", "Power held", "Closed share", "Saving"],
        [[case, fmt(mw(held[case])), pct(closed if case == "sustained" else 1.0),
          fmt(mw(held[case] * (closed if case == "sustained" else 1.0)))] for case in CASES]))

    rows = []
    for name, kind in sorted(kinds.items()):
        if kind == "gate":
            rows.append([name, sum(1 for sink, gate in design.sink_gate.items() if gate == name),
                         pct(gate_share(name, "sustained")), pct(gate_share(name, "idle"))])
    out.append(rst_table("Clock gates with the share of clock edges that they pass:",
                         ["Gate", "Sinks", "Sustained", "Idle"], rows))

    # ----------------------------------------------------------
    # SRAM enables
    # ----------------------------------------------------------

    rows = []
    for name, kind in sorted(kinds.items()):
        if kind != "sram":
            continue
        row = [name]
        for case in CASES:
            for pin in ("ce_in", "we_in"):
                row.append(pct(pins[case][f"{name}/{pin}"][3]))
        row += [fmt(mw(cell_power("sustained", name)), 2), fmt(mw(cell_power("idle", name)), 2)]
        rows.append(row)
    out.append(rst_table("SRAM chip and write enables, share of the window at 1, and the Liberty model's power:",
                         ["SRAM", "CE, sust", "WE, sust", "CE, idle", "WE, idle", "mW, sust", "mW, idle"], rows))

    # ----------------------------------------------------------
    # Leakage by Vt against setup slack, idle at SS
    # ----------------------------------------------------------

    leakage = read_cells(dumps / "idle_SS.cells.json")
    areas = read_areas(args.lef)
    slack = {}
    with open(dumps / "idle_SS.slack.tsv") as table:
        next(table)
        for line in table:
            cell, master, value = line.rstrip("\n").split("\t")
            slack[clean(cell)] = (master, None if value == "inf" else float(value))
    classes = defaultdict(lambda: {"cells": 0, "area": 0.0, "leakage": 0.0, "bins": Counter(),
                                   "bin_leakage": Counter(), "relaxed": 0.0,
                                   "relaxed_tt": 0.0})
    for name, (master, value) in slack.items():
        if master.startswith(PHYSICAL) or master == args.macro:
            continue
        vt = next((label for suffix, label in VT_CLASSES if master.endswith(suffix)), "other")
        entry = classes[vt]
        entry["cells"] += 1
        entry["area"] += areas.get(master, 0.0)
        cell_leakage = leakage.get(name, {}).get("leakage", 0.0)
        entry["leakage"] += cell_leakage
        if value is None:
            label = "unconstrained"
        else:
            label = next(text for limit, text in SLACK_BINS if limit is None or value < limit)
        entry["bins"][label] += 1
        entry["bin_leakage"][label] += cell_leakage
        if value is None or value > 100:
            entry["relaxed"] += cell_leakage
            entry["relaxed_tt"] += power["idle"].get(name, {}).get("leakage", 0.0)
    cells_all = sum(entry["cells"] for entry in classes.values())
    area_all = sum(entry["area"] for entry in classes.values())
    leak_all = sum(entry["leakage"] for entry in classes.values())
    rows = []
    for vt in ("LVT", "RVT", "SLVT", "other"):
        if vt == "other" and vt not in classes:
            continue
        entry = classes[vt]
        rows.append([vt, entry["cells"], pct(entry["cells"] / cells_all), fmt(entry["area"], 1),
                     pct(entry["area"] / area_all), fmt(mw(entry["leakage"]), 3), pct(entry["leakage"] / leak_all),
                     fmt(mw(entry["relaxed"]), 3), fmt(mw(entry["relaxed_tt"]), 4)])
    rows.append(["All", cells_all, "", fmt(area_all, 1), "", fmt(mw(leak_all), 3), "",
                 fmt(mw(sum(entry["relaxed"] for entry in classes.values())), 3),
                 fmt(mw(sum(entry["relaxed_tt"] for entry in classes.values())), 4)])
    out.append(rst_table("Cells by Vt class, idle at SS (leakage in mW, area in um2, 'relaxed' is the "
                         "leakage of cells with more than 100 ps of setup slack or on no timed path, also idle at TT):",
                         ["Vt", "Cells", "Share", "Area", "Share", "Leakage", "Share", "Relaxed", "Relaxed, TT"], rows))
    labels = [text for _, text in SLACK_BINS] + ["unconstrained"]
    rows = []
    for vt in ("LVT", "RVT", "SLVT", "other"):
        if vt == "other" and vt not in classes:
            continue
        entry = classes[vt]
        rows.append([vt] + [f"{entry['bins'][label]} / {fmt(mw(entry['bin_leakage'][label]), 3)}"
                            for label in labels])
    out.append(rst_table("Cells and leakage (mW) by worst setup slack at SS, ps:",
                         ["Vt"] + labels, rows))

    # SLVT cells by unit and slack, where the recovery stopped
    by_unit = defaultdict(lambda: {"bins": Counter(), "leakage": 0.0})
    for name, (master, value) in slack.items():
        if not master.endswith("_SL"):
            continue
        label = "unconstrained" if value is None else \
            next(text for limit, text in SLACK_BINS if limit is None or value < limit)
        kind = kinds.get(name)
        if kind == "tree":
            unit = "clock tree"
        elif kind == "register":
            unit = unit_of(group_of(name))
        elif name in design.label:
            unit = unit_of(design.label[name])
        else:
            unit = unit_of(name)
        entry = by_unit[unit]
        entry["bins"][label] += 1
        entry["leakage"] += leakage.get(name, {}).get("leakage", 0.0)
    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -sum(item[1]["bins"].values())):
        rows.append([unit, sum(entry["bins"].values())] + [entry["bins"][label] for label in labels]
                    + [fmt(mw(entry["leakage"]), 3)])
    out.append(rst_table("SLVT cells by unit and worst setup slack at SS, ps, with their leakage (mW):",
                         ["Unit", "Cells"] + labels + ["Leakage"], rows))

    worst = min((value for _, value in slack.values() if value is not None), default=None)
    out.append(f"Worst setup slack over all cells at SS: {worst:.1f} ps.\n")

    Path(args.out).write_text("\n".join(out))
    print(f"power_analysis: {len(registers)} registers in {len(groups)} groups, "
          f"{sum(1 for kind in kinds.values() if kind == 'logic')} logic cells, "
          f"{len(design.clock_level)} clock cells")


if __name__ == "__main__":
    main()
