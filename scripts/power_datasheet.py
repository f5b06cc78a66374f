#!/usr/bin/env python3
# ==============================================================
# power_datasheet.py
# Power section of the integration notes from the reports
# ==============================================================

import argparse
import os
import csv
import hashlib
import json
import re
import shlex
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

# --------------------------------------------------------------
# Reasons read from the RTL
# --------------------------------------------------------------

# Every group of clk registers without a gate that holds at least
# GROUP_LIMIT registers needs an entry here, or the generator stops
GROUP_LIMIT = 100

REASONS = {
    "u_thru": (
        "Both stages of the through bus load on every edge, because thru_out must repeat "
        "thru_in two cycles later on every bit, tvalid included, also through a reset of "
        "either domain."),
    "u_front.u_correlator": (
        "The four pipeline stages behind the sample history (group sums, A and B, squares, "
        "magnitude) and the word tags load on every edge, with the word's valid bit carried "
        "beside them. Only the history and the unique-word selects have gates."),
    "u_front.u_ingest": (
        "The input word and the buffer write data load on every edge. The edge words, the "
        "per-buffer sets and the search set of a fill load through load enables when a fill "
        "opens or closes."),
    "g_buffer.u_buffer": (
        "The read capture registers load through a load enable (rd_valid_q), and the SRAM "
        "address and enable registers load on every edge. Only the write data has the "
        "buffer's write gate."),
    "u_front.u_estimator": (
        "The capture queue, the preamble results of each buffer and the hand-off registers "
        "load through load enables (cap_valid, engine_finish, handoff_now). The estimator's "
        "gate covers only the delta divider, the arctangent, the three multipliers and the "
        "final arithmetic."),
    "u_config": (
        "The active set, the held committed set and the status snapshot load through load "
        "enables (cfg_load, cfg_start, sts_load). The configuration unit has no gate."),
    "u_drain": (
        "The hand-off queue and the registers taken at a launch load through load enables. "
        "The beat counter and the beat tokens make the enable of the drain's gate, so they "
        "run on the ungated clock."),
    "u_front": (
        "The event counters and the reject delay line update on every edge, and the "
        "last-burst registers load on est_valid."),
    "u_front.u_search": (
        "The capture outputs and the postamble end load on every edge, and cap_valid marks "
        "the cycles that count. The word gate covers the search context and window."),
}

SCENARIOS = [
    ("sustained", "Sustained"),
    ("idle", "Idle"),
]

GROUPS = [
    ("Sequential", "Registers"),
    ("Clock", "Clock network"),
    ("Combinational", "Combinational logic"),
]

NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_report(folder, activity, corner):
    """Power by cell group, by register and by SRAM, in watts."""
    parts = []
    for kind in ("", ".registers", ".macros"):
        path = Path(folder) / f"{activity}_{corner}{kind}.json"
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"power_datasheet: missing report {path}")
        parts.append(json.loads(path.read_text()))
    groups, registers, macros = parts
    return (groups, {plain(entry["name"]): entry for entry in registers},
            {plain(entry["name"]): entry for entry in macros})


def read_gating(path):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows.append(row)
    if not rows:
        sys.exit(f"power_datasheet: no register in {path}")
    return rows


def read_openings(folder, activity, gates):
    """Share of the clock's edges that pass each gate."""
    path = Path(folder) / f"{activity}_TT.gates.tsv"
    if not path.is_file():
        sys.exit(f"power_datasheet: missing report {path}")
    with open(path) as table:
        rows = {row["gate"]: row for row in csv.DictReader(table, delimiter="\t")}
    shares = {}
    for gate in gates:
        row = rows.get(gate)
        if row is None or float(row["clock_density"]) <= 0:
            sys.exit(f"power_datasheet: no clock activity of {gate} in {path}")
        shares[gate] = float(row["output_density"]) / float(row["clock_density"])
    return shares


def read_conditions(path):
    opener = __import__("gzip").open if str(path).endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"power_datasheet: no nominal voltage or temperature in {path}")
    return float(voltage[1]), float(temperature[1])


def read_signoff_split(report, srams):
    """Logic and SRAM Liberty power in mW from sign-off's table of instances."""
    path = Path(report).parent / "power" / "instances.tsv"
    if not path.is_file():
        return None
    logic = liberty = 0.0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["instance"] in srams:
                liberty += float(row["total_w"])
            else:
                logic += float(row["total_w"])
    return logic * 1e3, liberty * 1e3


def read_signoff(report, record, layout, config):
    """Sign-off's power figures, where they come from, and whether its
    run read the same layout."""
    if report and Path(report).is_file():
        data = json.loads(Path(report).read_text())
        figures = data.get("figures", {})
        if "power_mw" in figures:
            digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
            return figures, "report", digest in data.get("inputs", {}).values()
    with open(record) as table:
        for row in csv.DictReader(table):
            if row["name"] == config and row["figure"] == "power_mw":
                return {"power_mw": float(row["value"])}, "record", False
    sys.exit(f"power_datasheet: no sign-off power in {report} or {record}")


# --------------------------------------------------------------
# RST helpers
# --------------------------------------------------------------

def table(header, rows, align=None):
    """A simple RST table; align holds '<' or '>' for each column."""
    align = align or ["<"] + [">"] * (len(header) - 1)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = "  ".join(f"{str(cell):{side}{width}}" for cell, side, width in zip(cells, align, widths))
        return text.rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule]) + "\n"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76, break_on_hyphens=False) + "\n"


def milliwatts(watts, places=1):
    return f"{watts * 1e3:,.{places}f}"


def spelled(count):
    return NUMBERS[count] if count < len(NUMBERS) else f"{count:,}"


def heading(number, title):
    text = f"{number} {title}"
    return f"{text}\n{'-' * len(text)}\n"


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
        shown.append(argument)
    return shlex.join(["python3", *shown])


# --------------------------------------------------------------
# Figures
# --------------------------------------------------------------

def logic_parts(groups):
    """Internal, switching and leakage of every group but the macros."""
    return {kind: sum(groups[name][kind] for name in ("Sequential", "Combinational", "Clock", "Pad"))
            for kind in ("internal", "switching", "leakage", "total")}


def main():
    parser = argparse.ArgumentParser(description="Power section of the integration notes")
    parser.add_argument("--run", required=True, help="run number that the figures name")
    parser.add_argument("--section", required=True, help="number of the notes' power section")
    parser.add_argument("--layout", required=True, help="DEF that the reports were made on")
    parser.add_argument("--parasitics", required=True, help="SPEF of the reports, %% for the corner")
    parser.add_argument("--reports", required=True, help="folder of the power reports")
    parser.add_argument("--gating", required=True, help="registers with their clock gates")
    parser.add_argument("--gates", required=True, help="clock gates with their pins")
    parser.add_argument("--window", required=True, help="period and sustained stretch")
    parser.add_argument("--idle-ns", nargs=2, type=float, required=True)
    parser.add_argument("--limits", required=True, help="sign-off limits with the SRAM power")
    parser.add_argument("--macro", required=True, help="SRAM master")
    parser.add_argument("--signoff", help="report of a sign-off run, if there is one")
    parser.add_argument("--record", required=True, help="recorded sign-off figures")
    parser.add_argument("--record-run", required=True, help="run of the recorded figures")
    parser.add_argument("--record-config", default="zonda_bsy", help="configuration of the recorded figures")
    parser.add_argument("--corner", action="append", required=True, help="NAME=Liberty of that corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = dict(item.split("=", 1) for item in args.corner)
    for path in [args.layout] + [args.parasitics.replace("%", corner) for corner in corners]:
        if not Path(path).is_file():
            sys.exit(f"power_datasheet: missing input {path}")
    conditions = {name: read_conditions(path) for name, path in corners.items()}
    limits = tomllib.loads(Path(args.limits).read_text())
    sram_mw = limits.get("power", {}).get("macro_mw", {}).get(args.macro)
    if not sram_mw:
        sys.exit(f"power_datasheet: {args.limits} gives no power for {args.macro}")
    (period_ns, from_ps, to_ps, first_cycle, last_cycle, case_cycles, slots, slot_cycles,
     symbols) = Path(args.window).read_text().split()
    gating = read_gating(args.gating)

    reports = {(activity, corner): read_report(args.reports, activity, corner)
               for activity, _ in SCENARIOS for corner in corners}
    reports[("workload", "TT")] = read_report(args.reports, "workload", "TT")

    srams = sorted(reports[("sustained", "TT")][2])
    if not srams:
        sys.exit("power_datasheet: no SRAM in the reports")
    sram_total = len(srams) * sram_mw / 1e3
    run = f"run {args.run}"
    number = args.section
    out = []

    # ----------------------------------------------------------
    # Banner and command
    # ----------------------------------------------------------

    command = textwrap.fill(shown_command(sys.argv), width=72,
                            initial_indent="   ", subsequent_indent="     ",
                            break_long_words=False, break_on_hyphens=False)
    out.append("..\n   " + "=" * 62 + f"\n   {os.path.basename(args.out)}\n"
               "   Power and clock-gate share of the final layout\n   " + "=" * 62 + "\n\n")
    out.append(".. Generated by make datasheet-power, do not edit. The command was as\n"
               "   below, with the process kit's files by file name. The rule passes\n"
               "   their paths from the flow's settings.\n\n"
               + command + "\n\n")

    # ----------------------------------------------------------
    # Power by case
    # ----------------------------------------------------------

    corner_text = " and ".join(f"{name} ({volts:.2f} V, {celsius:g} °C)"
                               for name, (volts, celsius) in conditions.items())
    sustained_tt = logic_parts(reports[("sustained", "TT")][0])["total"] + sram_total
    idle_tt = logic_parts(reports[("idle", "TT")][0])["total"] + sram_total
    out.append(heading(f"{number}.1", "Power by case"))
    out.append("\n")
    out.append(paragraph(
        f"The block draws {milliwatts(sustained_tt)} mW at TT on the sustained workload and "
        f"{milliwatts(idle_tt)} mW idle, {milliwatts(sram_total)} mW of them in the "
        f"{spelled(len(srams))} SRAMs as the sign-off limits take them. On the sustained "
        f"workload a fill and a drain run in every cycle and two symbols leave in every "
        f"cycle. Idle, the block is configured and both clocks run, but no traffic arrives."))
    out.append("\n")
    out.append(paragraph(
        f"The figures are those of the layout of {run} with the parasitics of each corner, at "
        f"{corner_text}. The logic's power comes from its simulated activity (section "
        f"{number}.2). Each SRAM is taken at {sram_mw:.1f} mW at every corner and load. The "
        f"kit's SRAM model is not that of a real memory, so the power that its Liberty file "
        f"states is left out (section {number}.3)."))
    out.append("\n")
    out.append(paragraph(
        "The power of each case is given below in mW, with the logic split into internal, "
        "switching and leakage power."))
    out.append("\n")
    rows = []
    for activity, title in SCENARIOS:
        for corner in corners:
            logic = logic_parts(reports[(activity, corner)][0])
            rows.append([title, corner, milliwatts(logic["internal"]), milliwatts(logic["switching"]),
                         milliwatts(logic["leakage"], 2), milliwatts(logic["total"]),
                         milliwatts(sram_total), milliwatts(logic["total"] + sram_total)])
    out.append(table(["Case", "Corner", "Internal", "Switching", "Leakage", "Logic", "SRAMs", "Total"],
                     rows, ["<", "<", ">", ">", ">", ">", ">", ">"]))
    out.append("\n")

    out.append(paragraph("The logic's power is split by cell group below, in mW."))
    out.append("\n")
    header = ["Cell group"] + [f"{title}, {corner}" for activity, title in SCENARIOS for corner in corners]
    rows = []
    for key, title in GROUPS:
        rows.append([title] + [milliwatts(reports[(activity, corner)][0][key]["total"])
                               for activity, _ in SCENARIOS for corner in corners])
    out.append(table(header, rows))
    out.append("\n")

    # ----------------------------------------------------------
    # Activity
    # ----------------------------------------------------------

    cycles = int(last_cycle) - int(first_cycle)
    idle_from, idle_to = args.idle_ns
    out.append(heading(f"{number}.2", "Activity"))
    out.append("\n")
    out.append(paragraph(
        f"Every pin of the routed netlist takes its activity from a run of the simulator on "
        f"that netlist, in two states from a random start and without cell delays, so "
        f"glitches are not counted. The clocks' own pins take the same simulated activity, "
        f"so gated clocks count only the cycles in which their gates open."))
    out.append("\n")
    out.append(paragraph(
        f"The sustained workload is the testbench's workload case, {spelled(int(slots))} "
        f"{int(symbols) // int(slots):,}-symbol bursts in back-to-back {int(slot_cycles):,}-cycle "
        f"slots at a clk period of {float(period_ns):g} ns. Its "
        f"activity is taken from cycle {int(first_cycle):,} to cycle {int(last_cycle):,} "
        f"({cycles:,} cycles, {int(from_ps) / 1000:,.1f} to {int(to_ps) / 1000:,.1f} ns), from "
        f"the first output beat to the end of the last fill, so a fill and a drain run in "
        f"every cycle. The testbench drives a new random word onto the through bus in every "
        f"cycle, so its 257 bits toggle about half the time. The whole run of section "
        f"{number}.3 is the same case from its start to its end, and it passes every check of "
        f"the testbench on the netlist."))
    out.append("\n")
    out.append(paragraph(
        f"With no traffic, a testbench of its own resets both domains and writes the workload "
        f"case's configuration over the ring, with ENABLE set. From {idle_from:,.0f} to "
        f"{idle_to:,.0f} ns, the activity window, every input stays at 0 while clk and "
        f"ring_clk run at their rated periods and the status handshake keeps running."))
    out.append("\n")

    # ----------------------------------------------------------
    # Sign-off
    # ----------------------------------------------------------

    figures, source, same = read_signoff(args.signoff, args.record, args.layout, args.record_config)
    signoff_mw = figures["power_mw"]
    named = {("report", True): run, ("report", False): "its last run, on another layout",
             ("record", False): f"run {args.record_run}"}[(source, same)]
    whole = logic_parts(reports[("workload", "TT")][0])["total"] * 1e3
    sustained = logic_parts(reports[("sustained", "TT")][0])["total"] * 1e3
    liberty = sum(reports[("workload", "TT")][2][name]["total"] for name in srams) * 1e3
    srams_mw = sram_total * 1e3

    # Steps between rounded figures, so that the table adds up
    steps = {"sustained": round(sustained + srams_mw, 1), "whole": round(whole + srams_mw, 1),
             "liberty": round(liberty, 1), "signoff": round(signoff_mw, 1)}
    steps["tail"] = round(steps["whole"] - steps["sustained"], 1)
    steps["counted"] = round(steps["whole"] + steps["liberty"], 1)
    steps["rest"] = round(steps["signoff"] - steps["counted"], 1)
    outside = 1 - (int(last_cycle) - int(first_cycle)) / int(case_cycles)

    out.append(heading(f"{number}.3", "Comparison with sign-off"))
    out.append("\n")
    out.append(paragraph(
        f"Sign-off's power check gave {signoff_mw:.1f} mW in {named}. It runs "
        f"the whole workload case on the final netlist at TT, from reset to the last check, "
        f"and adds the {sram_mw:.1f} mW of the limits to the power that the SRAM's Liberty "
        f"model states. The steps from the sustained figure at TT to sign-off's are given "
        f"below in mW."))
    out.append("\n")
    rows = [
        [f"Sustained workload at TT, section {number}.1", f"{steps['sustained']:.1f}"],
        ["Reset, configuration, first fill, last drain and idle tail", f"{steps['tail']:+.1f}"],
        ["Whole workload run at TT", f"{steps['whole']:.1f}"],
        ["SRAMs' own Liberty power, which sign-off adds", f"{steps['liberty']:+.1f}"],
        ["Whole workload run as sign-off counts it", f"{steps['counted']:.1f}"],
        ["Not accounted for", f"{steps['rest']:+.1f}"],
        [f"Sign-off, {named}", f"{steps['signoff']:.1f}"],
    ]
    out.append(table(["Step", "mW"], rows))
    out.append("\n")
    split = read_signoff_split(args.signoff, set(srams)) if same else None
    if split:
        remainder = (f"is the difference in the logic, {split[0]:.1f} mW in sign-off against "
                     f"{whole:.1f} mW here on the same layout and case, with sign-off's SRAMs at "
                     f"{split[1]:.1f} mW of Liberty power")
    elif same:
        remainder = ("comes from sign-off's own extraction and its own simulation of the same "
                     "layout and case")
    else:
        remainder = ("lies between two layouts, two extractions and two simulations, which "
                     "were not told apart")
    gap = steps["signoff"] - steps["sustained"]
    out.append(paragraph(
        f"The sustained figure lies {abs(gap):.1f} mW {'below' if gap > 0 else 'above'} "
        f"sign-off's. The whole run spends {100 * outside:.0f}% of its {int(case_cycles):,} "
        f"cycles outside the sustained stretch, in reset, configuration, the first fill, the "
        f"last drain and the idle tail, which changes its average by {steps['tail']:+.1f} mW. "
        f"Sign-off also counts the SRAMs' Liberty power, {steps['liberty']:.1f} mW, on top of "
        f"the limits' {sram_mw:.1f} mW each. The remaining {steps['rest']:+.1f} mW {remainder}."))
    out.append("\n")

    # ----------------------------------------------------------
    # Clock gates
    # ----------------------------------------------------------

    clk_rows = [row for row in gating if row["clock"] == "clk"]
    gates = sorted({row["gate"] for row in clk_rows if row["gate"] != "-"})
    units = defaultdict(lambda: {"registers": 0, "gated": 0, "gates": set(), "sustained": 0.0, "idle": 0.0})
    for row in clk_rows:
        unit = units[row["unit"]]
        unit["registers"] += 1
        if row["gate"] != "-":
            unit["gated"] += 1
            unit["gates"].add(row["gate"])
        for activity in ("sustained", "idle"):
            entry = reports[(activity, "TT")][1].get(row["register"])
            if entry is None:
                sys.exit(f"power_datasheet: register {row['register']} has no power in the {activity} report")
            unit[activity] += entry["total"]

    total_gated = sum(unit["gated"] for unit in units.values())
    out.append(heading(f"{number}.4", "Clock gates"))
    out.append("\n")
    out.append(paragraph(
        f"The clk domain holds {len(clk_rows):,} registers, of which {total_gated:,} "
        f"({100 * total_gated / len(clk_rows):.1f}%) stand behind one of the {spelled(len(gates))} "
        f"clock gates. Each register is counted on the routed netlist by tracing its clock "
        f"pin through the clock tree's buffers and inverters to a gate or to the clk port."))
    out.append("\n")
    out.append(paragraph(
        "The registers of each unit are listed below with their share behind a gate and "
        "their own power at TT (clock pin, data and output net, in mW)."))
    out.append("\n")
    rows = []
    order = sorted(units, key=lambda name: -units[name]["registers"])
    for name in order:
        unit = units[name]
        rows.append([name, f"{unit['registers']:,}", f"{unit['gated']:,}",
                     f"{100 * unit['gated'] / unit['registers']:.0f}%", len(unit["gates"]),
                     milliwatts(unit["sustained"], 2), milliwatts(unit["idle"], 2)])
    rows.append(["All", f"{len(clk_rows):,}", f"{total_gated:,}",
                 f"{100 * total_gated / len(clk_rows):.1f}%", len(gates),
                 milliwatts(sum(unit["sustained"] for unit in units.values()), 2),
                 milliwatts(sum(unit["idle"] for unit in units.values()), 2)])
    out.append(table(["Unit", "Registers", "Gated", "Share", "Gates", "Sustained, TT", "Idle, TT"], rows))
    out.append("\n")
    others = [row for row in gating if row["clock"] != "clk"]
    if others:
        by_clock = defaultdict(list)
        for row in others:
            by_clock[row["clock"]].append(row)
        for clock, members in sorted(by_clock.items()):
            gated = sum(row["gate"] != "-" for row in members)
            names = ", ".join(sorted({row["unit"] for row in members}))
            behind = "none of them stands" if gated == 0 else f"{gated:,} of them stand"
            out.append(paragraph(
                f"The {len(members):,} {clock} registers ({names}) are not counted above, "
                f"and {behind} behind a gate."))
            out.append("\n")

    with open(args.gates) as listing:
        gate_rows = [row for row in csv.DictReader(listing, delimiter="\t")]
    names = [row["gate"] for row in gate_rows]
    openings = {activity: read_openings(args.reports, activity, names) for activity, _ in SCENARIOS}
    out.append(paragraph(
        "Each gate is listed below with the registers behind it and the share of clk edges "
        "that it passes in each case, from the simulated activity of its clock input and "
        "output."))
    out.append("\n")
    rows = []
    for row in sorted(gate_rows, key=lambda row: row["gate"]):
        rows.append([row["gate"], f"{int(row['registers']):,}"]
                    + [f"{100 * openings[activity][row['gate']]:.1f}%" for activity, _ in SCENARIOS])
    out.append(table(["Gate", "Registers"] + [title for _, title in SCENARIOS], rows))
    out.append("\n")
    always = [row for row in gate_rows if openings["sustained"][row["gate"]] > 0.99]
    if always:
        share = sum(int(row["registers"]) for row in always) / len(clk_rows)
        out.append(paragraph(
            f"On the sustained workload, {spelled(len(always))} of the gates pass more than 99% "
            f"of the edges, so {100 * share:.0f}% of the clk registers are clocked in nearly "
            f"every cycle even behind a gate. The gates save power chiefly when traffic stops."))
        out.append("\n")

    # ----------------------------------------------------------
    # Ungated groups
    # ----------------------------------------------------------

    ungated = defaultdict(int)
    for row in clk_rows:
        if row["gate"] == "-":
            ungated[row["group"]] += 1
    large = sorted((group for group, count in ungated.items() if count >= GROUP_LIMIT),
                   key=lambda group: -ungated[group])
    missing = [group for group in large if group not in REASONS]
    if missing:
        sys.exit(f"power_datasheet: no reason stated for the ungated group {', '.join(missing)}")

    out.append(paragraph(
        f"The groups of at least {GROUP_LIMIT} clk registers without a gate are listed "
        f"below with the reason found in the RTL. A group is an instance's registers, "
        f"and 'own' marks those of a unit outside its named instances."))
    out.append("\n")
    rows = []
    for group in large:
        lines = textwrap.wrap(REASONS[group], width=58)
        label = f"{group}, own" if any(other.startswith(group + ".") for other in ungated) else group
        rows.append([label, f"{ungated[group]:,}", lines[0]])
        rows.extend(["", "", line] for line in lines[1:])
    out.append(table(["Group", "Registers", "Reason"], rows, ["<", ">", "<"]))

    Path(args.out).write_text("".join(out))
    print(f"power_datasheet: {args.out}, sustained TT {steps['sustained']:.1f} mW, "
          f"idle TT {milliwatts(logic_parts(reports[('idle', 'TT')][0])['total'] + sram_total)} mW, "
          f"{total_gated} of {len(clk_rows)} clk registers gated")


if __name__ == "__main__":
    main()
