#!/usr/bin/env python3
# ==============================================================
# splice.py
# Routed ECO nets spliced into the edited DEF
# ==============================================================

import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")


def net_entries(lines):
    """Entries of the NETS section by net name, as line lists."""
    entries = {}
    inside = False
    name = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            entries[name] = []
        if name is None:
            sys.exit(f"splice: text outside a net: {line.rstrip()}")
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.nets) if line.strip()]
    routed = net_entries(open(args.routed).readlines())

    # DEF escapes brackets in names; the net list holds them as the
    # database prints them
    missing = [name for name in touched if name not in routed]
    if missing:
        sys.exit(f"splice: routed DEF lacks {missing}")

    out = []
    inside = False
    name = None
    replaced = set()
    for line in open(args.edited):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        match = NET_START.match(line) if inside else None
        if match:
            name = match.group(1) if match.group(1) in routed and match.group(1) in touched else None
            if name:
                out.extend(routed[name])
                replaced.add(name)
        if name is None:
            out.append(line)
        elif line.rstrip().endswith(";"):
            name = None

    if replaced != set(touched):
        sys.exit(f"splice: nets not found in the edited DEF: {sorted(set(touched) - replaced)}")
    with open(args.output, "w") as handle:
        handle.writelines(out)
    wired = sum(1 for name in touched if any("ROUTED" in line for line in routed[name]))
    print(f"splice: {len(replaced)} nets replaced, {wired} of them with wires")


if __name__ == "__main__":
    main()
