#!/usr/bin/env python3
# ==============================================================
# check_layout_faults.py
# Writes final DEF copies with one known fault
# ==============================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan_faults as floorplan_faults


def section(lines, name):
    start = next((i for i, l in enumerate(lines) if l.startswith(name + " ")), None)
    if start is None:
        sys.exit(f"no {name} section in the DEF")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start + 1, end


def die(lines):
    for index, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            return index, numbers
    sys.exit("no DIEAREA in the DEF")


def add_route(lines, layer, tail):
    start, end = section(lines, "NETS")
    first = next(i for i in range(start, end) if lines[i].lstrip().startswith("- "))
    last = next(i for i in range(first, end) if lines[i].rstrip().endswith(";"))
    routed = any("ROUTED" in lines[i] for i in range(first, last + 1))
    _, (x0, y0, x1, y1) = die(lines)
    x = (x0 + x1) // 2
    y = (y0 + y1) // 2
    keyword = "NEW" if routed else "+ ROUTED"
    lines[last] = (lines[last].rstrip()[:-1].rstrip()
                   + f"\n      {keyword} {layer} ( {x} {y} ) {tail.format(x=x + 4000)} ;\n")


# --------------------------------------------------------------
# Faults
# --------------------------------------------------------------

def slvt(lines):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        if " TAPCELL_" not in lines[index]:
            lines[index] = lines[index].replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ")


def aspect(lines):
    index, (x0, y0, x1, y1) = die(lines)
    lines[index] = f"DIEAREA ( {x0} {y0} ) ( {x1} {y0 + (x1 - x0)} ) ;\n"


def wire_layers(lines):
    add_route(lines, "M8", "( {x} * )")


def via_layers(lines):
    add_route(lines, "M7", "VIA78")


def supply_pins(lines):
    start, end = section(lines, "PINS")
    for index in range(start, end):
        if "+ USE POWER" in lines[index]:
            for offset in range(index, end):
                if "+ LAYER M9 " in lines[offset]:
                    lines[offset] = lines[offset].replace("+ LAYER M9 ", "+ LAYER M7 ")
                    return
    sys.exit("no power pin on M9 in the DEF")


FAULTS = {"slvt": slvt, "aspect": aspect, "pin_side": floorplan_faults.pin_side,
          "wire_layers": wire_layers, "via_layers": via_layers, "supply_pins": supply_pins}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: check_layout_faults.py {{{','.join(FAULTS)}}} IN.def OUT.def")
    lines = open(sys.argv[2]).readlines()
    FAULTS[sys.argv[1]](lines)
    open(sys.argv[3], "w").writelines(lines)


if __name__ == "__main__":
    main()
