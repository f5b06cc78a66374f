#!/usr/bin/env python3
# ==============================================================
# sdc_without_drivers.py
# Copies SDC files without their set_driving_cell commands
# ==============================================================

import argparse
import os
import sys


def commands(lines):
    """Groups lines that a trailing backslash continues."""
    group = []
    for line in lines:
        group.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield group
            group = []
    if group:
        yield group


def main():
    parser = argparse.ArgumentParser(description="Copies SDC files without set_driving_cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    dropped = 0
    for path in args.sdc:
        kept = []
        count = 0
        for group in commands(open(path).readlines()):
            if group[0].split()[:1] == ["set_driving_cell"]:
                count += 1
            else:
                kept.extend(group)
        with open(os.path.join(args.out, os.path.basename(path)), "w") as copy:
            copy.writelines(kept)
        print(f"{os.path.basename(path)}: {count} set_driving_cell commands left out")
        dropped += count

    # Nothing left out means the drivers are set in a file that was not
    # given, and they would still reach the timing models
    if dropped == 0:
        sys.exit("no set_driving_cell command found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
