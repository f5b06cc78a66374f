# ==============================================================
# netlist.py
# Netlist and Liberty readers for gate-level benches
# ==============================================================

import gzip
import re
from pathlib import Path

# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

CELL_RE  = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN_RE   = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
GROUP_RE = re.compile(r"^\s*(ff|latch|statetable)\s*\(([^)]*)\)")
ATTR_RE  = re.compile(r"^\s*(direction|function|state_function|next_state|clocked_on|"
                      r"enable|data_in|clear|preset|internal_node)\s*:\s*\"?([^\";]*)\"?\s*;")


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted=None):
    """Pins and logic attributes of each cell, keyed by cell name.

    A cell maps to {"pins": {name: direction}, "logic": [attribute
    tuples]}. Only cells in wanted are kept when it is given.
    """
    cells = {}
    for path in paths:
        cell = None
        pin = None
        group = None
        depth = 0
        cell_depth = pin_depth = group_depth = -1
        with open_text(path) as lib:
            for line in lib:
                match = CELL_RE.match(line)
                if match:
                    name = match.group(1)
                    cell = None
                    if wanted is None or name in wanted:
                        cell = cells.setdefault(name, {"pins": {}, "logic": []})
                    cell_depth = depth
                elif cell is not None:
                    match = PIN_RE.match(line)
                    if match:
                        pin = match.group(1)
                        pin_depth = depth
                    match = GROUP_RE.match(line)
                    if match:
                        group = match.group(1)
                        group_depth = depth
                        cell["logic"].append((group, "", re.sub(r"\s", "", match.group(2))))
                    match = ATTR_RE.match(line)
                    if match:
                        key, value = match.group(1), re.sub(r"\s", "", match.group(2))
                        if key == "direction" and pin is not None and group is None:
                            cell["pins"][pin] = value
                        elif group is not None:
                            cell["logic"].append((group, key, value))
                        elif pin is not None:
                            cell["logic"].append((pin, key, value))

                depth += line.count("{") - line.count("}")
                if group is not None and depth <= group_depth:
                    group = None
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# --------------------------------------------------------------
# Verilog netlist
# --------------------------------------------------------------

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INST_RE = re.compile(r"^ (" + NAME + r") (" + NAME + r")\s*\((.*?)\);", re.M | re.S)
CONN_RE = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    """Name without the escape and its trailing space."""
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of a flat netlist written by the layout database.

    Each instance is (cell, name, {pin: net}, start, end), where start
    and end bound its text. Bus pins keep their concatenation text.
    """
    text = Path(path).read_text()
    instances = []
    for match in INST_RE.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in CONN_RE.findall(body)}
        instances.append((cell, plain(name), pins, match.start(), match.end()))
    return text, instances


def cell_types(instances):
    return sorted({cell for cell, *_ in instances})
