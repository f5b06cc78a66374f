#!/usr/bin/env python3
# ==============================================================
# check_floorplan_faults.py
# Writes placed DEF copies with one known fault
# ==============================================================

import re
import sys

PLACED = re.compile(r"^(\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)(.*)$")


def components(lines):
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = PLACED.match(line)
            if match:
                yield index, match


def first_macro(lines):
    for index, match in components(lines):
        if match.group(3).startswith("fakeram"):
            return index, match
    sys.exit("no macro in the DEF")


def first_cell(lines):
    for index, match in components(lines):
        if match.group(3).startswith(("INV", "BUF", "NAND", "NOR", "AND", "OR")):
            return index, match
    sys.exit("no movable cell in the DEF")


def move(lines, index, match, x, y):
    lines[index] = (f"{match.group(1)}{x} {y}{match.group(6)}{match.group(7)}"
                    f"{match.group(8)}\n")


def orientation(lines):
    index, match = first_macro(lines)
    turned = "N" if match.group(7) == "FN" else "FN"
    lines[index] = (f"{match.group(1)}{match.group(4)} {match.group(5)}{match.group(6)}"
                    f"{turned}{match.group(8)}\n")


def pin_side(lines):
    for index, line in enumerate(lines):
        if line.startswith("    - sym_tdata[0] "):
            break
    else:
        sys.exit("no sym_tdata[0] pin in the DEF")
    for offset in range(index, index + 8):
        match = re.match(r"^(\s+\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)(.*)$", lines[offset])
        if match:
            lines[offset] = f"{match.group(1)}0 {match.group(3)}{match.group(4)}E ;\n"
            return
    sys.exit("sym_tdata[0] is not placed")


def halo(lines):
    _, macro = first_macro(lines)
    index, match = first_cell(lines)
    move(lines, index, match, int(macro.group(4)) - 540, int(macro.group(5)) + 5400)


def band_cell(lines):
    for line in lines:
        found = re.match(r"^\s+- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            x0, y0, x1, y1 = (int(v) for v in found.groups())
            break
    else:
        sys.exit("no placement blockage in the DEF")
    index, match = first_cell(lines)
    move(lines, index, match, (x0 + x1) // 2 // 54 * 54, y0)


def chain(lines):
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS"):
            inside = True
        elif inside and " SI )" in line:
            lines[index] = re.sub(r"\( \S+ SI \) ", "", line, count=1)
            return
    sys.exit("no SI connection in the DEF")


def revision(lines):
    # Bit 0 is driven by a cell of bit 1's pair
    for index, line in enumerate(lines):
        for pin in ("H", "L"):
            cell = f"( u_ring.u_revision.bit0_{'hi' if pin == 'H' else 'lo'} {pin} )"
            if cell in line and len(re.findall(r"\( \S+ \S+ \)", line)) > 1:
                lines[index] = line.replace(cell, f"( u_ring.u_revision.bit1_{'hi' if pin == 'H' else 'lo'} {pin} )")
                return
    sys.exit("no loaded net on revision bit 0")


def spare(lines):
    # One whole group is taken out, cells and connections
    names = set()
    for index, match in components(lines):
        if match.group(2).startswith("spare_00_"):
            names.add(match.group(2))
            lines[index] = ""
    if not names:
        sys.exit("no spare group 0 in the DEF")
    count = sum(1 for line in lines if line.startswith("COMPONENTS "))
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            total = int(line.split()[1])
            lines[index] = f"COMPONENTS {total - len(names)} ;\n"
        elif any(f"( {name} " in line for name in names):
            for name in names:
                lines[index] = re.sub(rf"\( {name} \S+ \) ?", "", lines[index])
    if count != 1:
        sys.exit("no COMPONENTS section in the DEF")


# Die widths of release 1.3 and of the compact outline, in DEF units
OUTLINE_WIDTHS = (214434, 183222)


def slot(lines):
    # The other outline's die: its east edge, with the rows that end at the
    # core's east edge moved along
    for index, line in enumerate(lines):
        found = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if found:
            break
    else:
        sys.exit("no DIEAREA in the DEF")
    x0, y0, x1, y1 = (int(v) for v in found.groups())
    width = next(w for w in OUTLINE_WIDTHS if w != x1 - x0)
    move = width - (x1 - x0)
    lines[index] = f"DIEAREA ( {x0} {y0} ) ( {x0 + width} {y1} ) ;\n"

    row = re.compile(r"^(ROW \S+ \S+ (-?\d+) \S+ \S+ DO )(\d+)( BY 1 STEP (\d+) 0 ;.*)$")
    rows = [(i, row.match(l)) for i, l in enumerate(lines) if row.match(l)]
    if not rows:
        sys.exit("no ROW in the DEF")
    core_x1 = max(int(m.group(2)) + int(m.group(3)) * int(m.group(5)) for _, m in rows)
    for index, match in rows:
        step = int(match.group(5))
        if int(match.group(2)) + int(match.group(3)) * step != core_x1:
            continue
        if move % step or int(match.group(3)) + move // step <= 0:
            sys.exit(f"the rows cannot follow a move of {move} to the east edge")
        lines[index] = f"{match.group(1)}{int(match.group(3)) + move // step}{match.group(4)}\n"


FAULTS = {"orientation": orientation, "pin_side": pin_side, "halo": halo,
          "band_cell": band_cell, "chain": chain, "revision": revision, "spare": spare,
          "slot": slot}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: check_floorplan_faults.py {{{','.join(FAULTS)}}} IN.def OUT.def")
    lines = open(sys.argv[2]).readlines()
    FAULTS[sys.argv[1]](lines)
    open(sys.argv[3], "w").writelines(lines)


if __name__ == "__main__":
    main()
