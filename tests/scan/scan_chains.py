#!/usr/bin/env python3
# ==============================================================
# scan_chains.py
# Scan chain order and polarity traced from a netlist
# ==============================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CHAINS = 16
SCAN_FLOP_RE = re.compile(r"^SDF[HL]x")
BUFFER_RE = re.compile(r"^(BUFx|HB\dx)")
INVERTER_RE = re.compile(r"^(INVx|CKINVDCx)")
MAX_DEPTH = 32
REPORT_RE = re.compile(r"^scan: chain\s+(\d+)\s+\S+\s+(\d+) flops")


def index_loads(instances):
    loads = {}
    for number, (cell, _, pins, *_) in enumerate(instances):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((number, pin))
    return loads


# Buffers and inverters that repair may have put into a link are
# followed, and each inverter flips the link's polarity.
def next_stop(net, chain, instances, loads):
    frontier = [(net, 0)]
    stops = []
    for _ in range(MAX_DEPTH):
        if not frontier:
            break
        following = []
        for here, flip in frontier:
            if here == f"scan_out[{chain}]":
                stops.append((None, flip))
            for number, pin in loads.get(here, []):
                cell, _, pins, *_ = instances[number]
                if SCAN_FLOP_RE.match(cell) and pin == "SI":
                    stops.append((number, flip))
                elif BUFFER_RE.match(cell) and pin == "A":
                    following.append((pins["Y"], flip))
                elif INVERTER_RE.match(cell) and pin == "A":
                    following.append((pins["Y"], flip ^ 1))
        frontier = following
    return stops


def trace_chains(instances):
    """Flop order and end-to-end inversion of each chain.

    Returns a list of (flop instance numbers, inverted) per chain. A
    flop stores its SI and drives QN, so each flop inverts once.
    """
    loads = index_loads(instances)
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if net not in loads:
            sys.exit(f"scan_chains: scan_in[{chain}] drives nothing")
        order = []
        inverted = 0
        while True:
            stops = next_stop(net, chain, instances, loads)
            if len(stops) != 1:
                where = instances[order[-1]][1] if order else f"scan_in[{chain}]"
                sys.exit(f"scan_chains: chain {chain} forks or ends after {where} "
                         f"({len(stops)} scan inputs or outputs reached)")
            number, flip = stops[0]
            inverted ^= flip
            if number is None:
                break
            order.append(number)
            inverted ^= 1
            net = instances[number][2].get("QN")
            if net is None or len(order) > len(instances):
                sys.exit(f"scan_chains: chain {chain} runs into {instances[number][1]} without QN")
        chains.append((order, inverted))

    flops = [n for n, (cell, *_) in enumerate(instances) if SCAN_FLOP_RE.match(cell)]
    linked = [n for order, _ in chains for n in order]
    if sorted(linked) != sorted(flops):
        sys.exit(f"scan_chains: {len(flops)} scan flops, {len(linked)} links, "
                 f"{len(set(flops) - set(linked))} flops on no chain")
    return chains


def check_report(chains, report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = REPORT_RE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    traced = {chain: len(order) for chain, (order, _) in enumerate(chains)}
    if lengths != traced:
        sys.exit(f"scan_chains: lengths in {report} {lengths} differ from the netlist's {traced}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="chain table for the bench")
    parser.add_argument("--report", help="placement report whose chain lengths must agree")
    args = parser.parse_args()

    _, instances = netlist.read_netlist(args.netlist)
    chains = trace_chains(instances)
    if args.report:
        check_report(chains, args.report)

    # One line a chain: bit 31 inversion, bits 23 to 0 length
    lines = [f"{(inverted << 31) | len(order):08x}" for order, inverted in chains]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for chain, (order, inverted) in enumerate(chains):
        print(f"chain {chain:2d}  {len(order):5d} flops  {'inverting' if inverted else 'true':9s}  "
              f"first {instances[order[0]][1]}  last {instances[order[-1]][1]}")


if __name__ == "__main__":
    main()
