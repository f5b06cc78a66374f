#!/usr/bin/env python3
# ==============================================================
# liberty_hold_fault.py
# Copy of a timing model with raised hold requirements
# ==============================================================

import argparse
import fnmatch
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def raise_values(line, amount):
    """Add amount to every number inside the quoted parts of a line."""
    parts = line.split('"')
    for index in range(1, len(parts), 2):
        parts[index] = NUMBER.sub(lambda m: f"{float(m.group()) + amount:.6g}", parts[index])
    return '"'.join(parts)


def main():
    parser = argparse.ArgumentParser(description="Copy of a timing model with raised hold requirements")
    parser.add_argument("--pins", required=True, help="pattern of the pins to change")
    parser.add_argument("--raise-ps", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    depth = 0
    pin = None
    pin_depth = None
    timing_depth = None
    hold = False
    in_values = False
    changed_pins = set()
    tables = 0
    lines = []
    for line in open(args.source):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
            pin_depth = depth
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing_depth = depth
            hold = False
        if timing_depth is not None and re.match(r"\s*timing_type\s*:\s*hold_rising\s*;", line):
            hold = True

        selected = hold and pin is not None and fnmatch.fnmatch(pin, args.pins)
        if selected and re.match(r"\s*values\s*\(", line):
            in_values = True
            tables += 1
            changed_pins.add(pin)
        if in_values:
            line = raise_values(line, args.raise_ps)
            if ");" in line:
                in_values = False
        lines.append(line)

        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
            hold = False
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None

    if not changed_pins:
        sys.exit(f"liberty_hold_fault: no hold table of {args.pins} in {args.source}")
    with open(args.copy, "w") as handle:
        handle.writelines(lines)
    print(f"{len(changed_pins)} pins, {tables} hold tables raised by {args.raise_ps:g} ps")


if __name__ == "__main__":
    main()
