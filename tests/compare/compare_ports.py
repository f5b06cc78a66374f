#!/usr/bin/env python3
# ==============================================================
# compare_ports.py
# Compares two port records cycle by cycle
# ==============================================================

import argparse
import itertools
import sys
from pathlib import Path

CLOCKS = {"c": "clk", "r": "ring_clk"}


class RecordError(Exception):
    pass


def check_record(path, cut_allowed=False):
    """Port names and edge count of each clock, read without keeping the values."""
    if not path.is_file():
        raise RecordError(f"{path}: no record")

    ports = {}
    counts = {domain: 0 for domain in CLOCKS}
    ends = None
    with path.open() as record:
        for number, line in enumerate(record, 1):
            if cut_allowed and not line.endswith("\n"):
                break
            words = line.split()
            if ends is not None or not words:
                raise RecordError(f"{path}:{number}: line after the end line or blank")
            if words[0] == "ports" and len(words) > 2:
                ports[words[1]] = [word.split(":")[0] for word in words[2:]]
            elif words[0] in CLOCKS and words[0] in ports:
                if len(words) - 1 != len(ports[words[0]]):
                    raise RecordError(f"{path}:{number}: line cut short or padded ({len(words) - 1} values)")
                counts[words[0]] += 1
            elif words[0] == "end" and len(words) == 3:
                ends = {"c": int(words[1]), "r": int(words[2])}
            else:
                raise RecordError(f"{path}:{number}: unexpected line: {line[:80].rstrip()}")

    # Truncated or empty records
    if ends is None and cut_allowed:
        ends = dict(counts)
    if ends is None:
        raise RecordError(f"{path}: no end line, the record was cut off")
    for domain, clock in CLOCKS.items():
        if counts[domain] != ends[domain]:
            raise RecordError(f"{path}: {counts[domain]} {clock} lines, end line says {ends[domain]}")
        if counts[domain] == 0:
            raise RecordError(f"{path}: no {clock} edges recorded")
    return ports, counts


def rows(path, domain, count):
    with path.open() as record:
        lines = (line.rstrip("\n") for line in record if line.startswith(domain + " "))
        yield from itertools.islice(lines, count)


def compare(reference, test, ports, counts, test_counts):
    """Differing cycles per clock and a line on the first one."""
    differences = {}
    first = None
    for domain, clock in CLOCKS.items():
        count = 0
        pairs = itertools.zip_longest(rows(reference, domain, counts[domain]),
                                      rows(test, domain, test_counts[domain]))
        for cycle, (left, right) in enumerate(pairs):
            if left == right:
                continue
            count += 1
            if first is not None:
                continue
            if left is None or right is None:
                first = f"{clock} cycle {cycle}: present in one record only"
                continue
            for port, left_value, right_value in zip(ports[domain], left.split()[1:], right.split()[1:]):
                if left_value != right_value:
                    first = f"{clock} cycle {cycle}: {port} reference {left_value}, test {right_value}"
                    break
        differences[clock] = count
    return differences, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=Path)
    parser.add_argument("test", type=Path)
    parser.add_argument("--name", default="run")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when the records differ")
    parser.add_argument("--cut", action="store_true",
                        help="both runs failed the bench, so both records may be cut off, at the same edge")
    args = parser.parse_args()

    try:
        ports, counts = check_record(args.reference, args.cut)
        test_ports, test_counts = check_record(args.test, args.expect_difference or args.cut)
    except RecordError as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    if ports != test_ports:
        print(f"FAIL {args.name}: the records list different ports")
        return 1
    if args.cut and counts != test_counts:
        print(f"FAIL {args.name}: the cut records end at different edges")
        return 1

    # A failing bench stops before the end line, so a cut test record is
    # compared over its whole lines only
    if args.expect_difference:
        counts = {domain: min(counts[domain], test_counts[domain]) for domain in CLOCKS}
        test_counts = counts
    differences, first = compare(args.reference, args.test, ports, counts, test_counts)

    cycles = ", ".join(f"{counts[domain]} {clock}" for domain, clock in CLOCKS.items())
    if counts != test_counts:
        cycles += " against " + ", ".join(f"{test_counts[domain]} {clock}"
                                         for domain, clock in CLOCKS.items())
    found = ", ".join(f"{count} {clock}" for clock, count in differences.items())
    total = sum(differences.values())
    verdict = "PASS" if (total > 0) == args.expect_difference else "FAIL"
    print(f"{verdict} {args.name}: {cycles} cycles compared, differing cycles {found}")
    if first is not None:
        print(f"  first difference at {first}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
