#!/usr/bin/env python3
# ==============================================================
# gate_files.py
# Cell wrappers and file list for a netlist
# ==============================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

VT_SUFFIXES = ("_SL", "_L", "_R")
LIB_FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
LIB_FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}
MODULE_RE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
PRIMITIVE_RE = re.compile(r"^\s*primitive\s+(\w+)", re.M)
PRIMITIVE_TEXT_RE = re.compile(r"^\s*primitive\s+\w+.*?^\s*endprimitive\b", re.M | re.S)


def split_vt(cell):
    for suffix in VT_SUFFIXES:
        if cell.endswith(suffix):
            return cell[: -len(suffix)], suffix
    return None, None


def kit_modules(kit_dir):
    """Module ports and file of every kit model, primitives apart.

    The kit's reimplemented flops (dff.v) clash with its sequential
    models of the same names, so that file is left out.
    """
    modules = {}
    primitive_files = set()
    for path in sorted(Path(kit_dir).glob("*.v")):
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for name, ports in MODULE_RE.findall(text):
            ports = [p.strip() for p in ports.split(",") if p.strip()]
            modules.setdefault(name, (path, ports))
        if PRIMITIVE_RE.search(text):
            primitive_files.add(path)
    return modules, primitive_files


def liberty_files(lib_dir):
    files = []
    for family in LIB_FAMILIES:
        for flavour in LIB_FLAVOURS.values():
            found = sorted(Path(lib_dir).glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"gate_files: no TT Liberty for {family} {flavour} in {lib_dir}")
            files.append(found[-1])
    return files


def model_modules(paths):
    names = set()
    for path in paths:
        names.update(name for name, _ in MODULE_RE.findall(Path(path).read_text()))
    return names


def wrapper(cell, twin, pins, kit_ports):
    outputs = [p for p in kit_ports if pins.get(p) == "output"]
    inputs = [p for p in kit_ports if pins.get(p) == "input"]
    lines = [f"module {cell} ({', '.join(kit_ports)});" if kit_ports else f"module {cell};"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input  {', '.join(inputs)};")
    connections = ", ".join(f".{p}({p})" for p in kit_ports)
    lines.append(f"  {twin} twin ({connections});" if kit_ports else f"  {twin} twin ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


TWIN_SUFFIX = "__model"


def renamed_model(path, name):
    """The kit's model of one cell under a name of its own."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{name}\b.*?^\s*endmodule\b", text, re.M | re.S)
    if not match:
        sys.exit(f"gate_files: no model text for {name} in {path}")
    return re.sub(rf"module\s+{name}\b", f"module {name}{TWIN_SUFFIX}", match.group(0), count=1) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the wrappers and file list")
    parser.add_argument("--kit", required=True, help="kit's behavioural cell models")
    parser.add_argument("--lib", required=True, help="kit's Liberty folder")
    parser.add_argument("--model", action="append", default=[], help="own model of a cell or macro")
    parser.add_argument("--bench", action="append", default=[])
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    _, instances = netlist.read_netlist(args.netlist)
    used = netlist.cell_types(instances)
    own = model_modules(args.model)
    modules, primitive_files = kit_modules(args.kit)

    # Every kit cell stands behind a wrapper around a renamed copy of its
    # RVT model. The kit's models are cells to the simulator, whose
    # activity file then holds no pins of theirs, so an RVT cell used as
    # it is would have no activity. Cells that the kit models only by
    # their RVT twin take that twin.
    wrapped = {}
    for cell in used:
        if cell in own:
            continue
        base, suffix = split_vt(cell)
        if base is None or base + "_R" not in modules:
            if cell in modules:
                continue
            sys.exit(f"gate_files: no model for cell {cell}")
        wrapped[cell] = base + "_R"

    wanted = set(wrapped) | set(wrapped.values())
    cells = netlist.read_liberty(liberty_files(args.lib), wanted)

    # A wrapper stands only where Liberty gives both flavours the same
    # pins and the same logic, or neither has pins at all
    connected = {}
    for cell, _, pins, *_ in instances:
        if cell in wrapped:
            connected.setdefault(cell, set()).update(pins)
    text = ["// generated by tests/scan/gate_files.py\n`timescale 1ns/1ps\n"]
    for cell, twin in sorted(wrapped.items()):
        kit_path, kit_ports = modules[twin]
        if cell not in cells and twin not in cells:
            if kit_ports or connected.get(cell):
                sys.exit(f"gate_files: {cell} has pins but no Liberty entry")
            text.append(wrapper(cell, twin + TWIN_SUFFIX, {}, []))
            continue
        if cell not in cells or twin not in cells:
            sys.exit(f"gate_files: Liberty lacks {cell if cell not in cells else twin}")
        mine, theirs = cells[cell], cells[twin]
        if mine["pins"] != theirs["pins"] or sorted(mine["logic"]) != sorted(theirs["logic"]):
            sys.exit(f"gate_files: {cell} and {twin} differ in Liberty")
        signal_pins = {p: d for p, d in mine["pins"].items() if d in ("input", "output")}
        if set(signal_pins) != set(kit_ports):
            sys.exit(f"gate_files: pins of {cell} in Liberty {sorted(signal_pins)} "
                     f"and of {twin} in the kit model {sorted(kit_ports)} differ")
        text.append(wrapper(cell, twin + TWIN_SUFFIX, signal_pins, kit_ports))
    for twin in sorted(set(wrapped.values())):
        text.append(renamed_model(modules[twin][0], twin))

    # The kit's primitives are copied too, since their files also hold
    # the models that the wrappers take the names of
    primitives = {}
    for path in sorted(primitive_files):
        for match in PRIMITIVE_TEXT_RE.finditer(path.read_text()):
            primitives.setdefault(PRIMITIVE_RE.search(match.group(0)).group(1), match.group(0) + "\n")
    text.extend(primitives[name] for name in sorted(primitives))
    (out / "cells.v").write_text("\n".join(text))

    # Kit files that hold a model used as it is
    kit_files = set()
    for cell in used:
        if cell not in wrapped and cell in modules:
            kit_files.add(modules[cell][0])
    ordered = sorted(kit_files)
    files = [str(p) for p in ordered] + [str(out / "cells.v")]
    files += [os.path.relpath(p) for p in args.model + [args.netlist] + args.bench]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"gate_files: {len(used)} cell types, {len(wrapped)} wrapped around copies of their RVT models, "
          f"{len(ordered)} kit files")


if __name__ == "__main__":
    main()
