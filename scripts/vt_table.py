#!/usr/bin/env python3
# ==============================================================
# vt_table.py
# Leakage and typical delay of each Liberty cell
# ==============================================================

"""Writes one line a cell: name, mean leakage (pW) over the states of
its VDD pin, and the mean of the middle entries of its delay tables
(ps), for the threshold swap of the layout's last stage."""

import argparse
import gzip
import re
import sys

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LEAKAGE_RE = re.compile(r"^\s*leakage_power\s*\(")
PG_RE = re.compile(r"^\s*related_pg_pin\s*:\s*\"?(\w+)\"?")
VALUE_RE = re.compile(r"^\s*value\s*:\s*\"?([-\d.eE+]+)\"?")
DELAY_RE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES_RE = re.compile(r"^\s*values\s*\(")


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def middle_entry(rows):
    row = rows[len(rows) // 2]
    return row[len(row) // 2]


def read_cells(path, cells):
    name = None
    leakage = None
    with open_liberty(path) as liberty:
        lines = iter(liberty)
        for line in lines:
            match = CELL_RE.match(line)
            if match:
                name = match.group(1)
                cells[name] = {"leakage": [], "delay": []}
                continue
            if name is None:
                continue
            if LEAKAGE_RE.match(line):
                leakage = {"pg": None, "value": None}
                continue
            if leakage is not None:
                match = PG_RE.match(line)
                if match:
                    leakage["pg"] = match.group(1)
                match = VALUE_RE.match(line)
                if match:
                    leakage["value"] = float(match.group(1))
                if "}" in line:
                    if leakage["pg"] in (None, "VDD") and leakage["value"] is not None:
                        cells[name]["leakage"].append(leakage["value"])
                    leakage = None
                continue
            if DELAY_RE.match(line):
                for line in lines:
                    if VALUES_RE.match(line):
                        text = line
                        while ");" not in text:
                            text += next(lines)
                        rows = re.findall(r"\"([^\"]*)\"", text)
                        table = [[float(value) for value in row.split(",")] for row in rows]
                        cells[name]["delay"].append(middle_entry(table))
                        break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_cells(path, cells)
    if not cells:
        sys.exit("vt_table: no cell read")

    with open(args.output, "w") as table:
        for name in sorted(cells):
            leakage = cells[name]["leakage"]
            delay = cells[name]["delay"]
            mean_leakage = sum(leakage) / len(leakage) if leakage else 0.0
            mean_delay = sum(delay) / len(delay) if delay else 0.0
            table.write(f"{name} {mean_leakage:.2f} {mean_delay:.3f}\n")
    print(f"vt_table: {len(cells)} cells")


if __name__ == "__main__":
    main()
