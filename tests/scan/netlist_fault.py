#!/usr/bin/env python3
# ==============================================================
# netlist_fault.py
# Broken netlist copies that the gate benches must reject
# ==============================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def reconnect(text, instance, pin, net):
    cell, name, pins, start, end = instance
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"netlist_fault: {name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def find(instances, prefix):
    found = [inst for inst in instances if inst[1].startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"netlist_fault: {len(found)} instances named {prefix}*")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-si", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                       help="tie the SI of one chain flop low")
    fault.add_argument("--thru-bypass", type=int, metavar="BIT",
                       help="feed one second-stage through-bus flop from the first stage's input")
    args = parser.parse_args()

    text, instances = netlist.read_netlist(args.netlist)

    if args.cut_si:
        chain, position = args.cut_si
        order, _ = scan_chains.trace_chains(instances)[chain]
        flop = instances[order[position]]
        text = reconnect(text, flop, "SI", "1'b0")
        print(f"netlist_fault: chain {chain} cut at flop {position} of {len(order)}, {flop[1]}")
    else:
        bit = args.thru_bypass
        first = find(instances, f"u_thru.stage1_q[{bit}]")
        second = find(instances, f"u_thru.stage2_q[{bit}]")
        text = reconnect(text, second, "D", first[2]["D"])
        print(f"netlist_fault: through-bus bit {bit} skips its first stage, {second[1]}")

    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
