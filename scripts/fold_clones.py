#!/usr/bin/env python3
# ==============================================================
# fold_clones.py
# Folds clock-gate copies back into their gate
# ==============================================================

"""The layout copies a clock gate by location before the tree is built
(<gate>_clone_N). The equivalence check pairs registers through their
gates and gives no answer on the copies, so a copy of the netlist for
the proof folds each one back: the copy's enable must come from the
same net as its gate's, through buffers and inverters of the same
parity, its gated clock net is renamed to the gate's, and the copy is
removed. Repair may also copy the cell that drives an enable, so two
enables also count as one where their drivers are cells of one
function (drive and threshold aside) whose inputs come from the same
nets, pin by pin, or as the same set for an AND, OR, NAND, NOR, XOR or
XNOR. A copy with another enable stops the fold."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[\w\[\]]+)\s*\)")
CLONE = re.compile(r"^(.*)_clone_(\d+)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_[LRS]L?$")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_[LRS]L?$")
FUNCTION = re.compile(r"^([A-Za-z0-9]+?)(?:x\d+|xp\d+)\w*_ASAP7_75t_[LRS]L?$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")


def net_token(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Fold clock-gate copies for the proof")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="ICGx1_ASAP7_75t_L")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    gates = {}
    buffered = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net_token(net) for pin, net in PIN.findall(match.group(3))}
        function = FUNCTION.match(match.group(1))
        if function and "Y" in pins:
            drivers[pins["Y"]] = (function.group(1), pins)
        if BUFFER.match(match.group(1)) and "A" in pins and "Y" in pins:
            buffered[pins["Y"]] = (pins["A"], 0)
        if INVERTER.match(match.group(1)) and "A" in pins and "Y" in pins:
            buffered[pins["Y"]] = (pins["A"], 1)
        if match.group(1) == args.cell:
            gates[net_token(match.group(2))] = (pins, match.span())

    # Repair may buffer an enable net apart for each copy, or copy the
    # inverter that drives it, so a net is traced to its first driver
    # that is neither, with the parity of the inverters on the way
    def source(net):
        seen = set()
        parity = 0
        while net in buffered and net not in seen:
            seen.add(net)
            net, flip = buffered[net]
            parity ^= flip
        return net, parity

    # Two enables are one where they trace to one net, or to two cells of
    # one function whose inputs trace to the same nets
    def same_enable(first, second):
        (net_a, parity_a), (net_b, parity_b) = source(first), source(second)
        if parity_a != parity_b:
            return False
        if net_a == net_b:
            return True
        if net_a not in drivers or net_b not in drivers:
            return False
        (function_a, pins_a), (function_b, pins_b) = drivers[net_a], drivers[net_b]
        if function_a != function_b or set(pins_a) != set(pins_b):
            return False
        inputs_a = {pin: source(net) for pin, net in pins_a.items() if pin != "Y"}
        inputs_b = {pin: source(net) for pin, net in pins_b.items() if pin != "Y"}
        if SYMMETRIC.match(function_a):
            return sorted(inputs_a.values()) == sorted(inputs_b.values())
        return inputs_a == inputs_b

    clones = {name: CLONE.match(name).group(1) for name in gates if CLONE.match(name)}
    renames = {}
    spans = []
    for clone, gate in sorted(clones.items()):
        if gate not in gates:
            sys.exit(f"fold_clones: {clone} has no gate {gate}")
        clone_pins, span = gates[clone]
        gate_pins = gates[gate][0]
        if not same_enable(clone_pins.get("ENA"), gate_pins.get("ENA")):
            sys.exit(f"fold_clones: {clone} takes enable {clone_pins.get('ENA')}, "
                     f"{gate} takes {gate_pins.get('ENA')}")
        renames[clone_pins["GCLK"]] = gate_pins["GCLK"]
        spans.append(span)

    # Remove the copies from the end, then rename their clock nets
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "

    for old, new in renames.items():
        text = re.sub(rf"^ wire {re.escape(escaped(old))};\n", "", text, flags=re.M)
        text = re.sub(rf"\({re.escape(escaped(old))}\)", f"({escaped(new)})", text)
        if escaped(old).strip() in text:
            sys.exit(f"fold_clones: {old} still named after the fold")

    open(args.out, "w").write(text)
    print(f"fold_clones: {len(renames)} copies folded into "
          f"{len(set(clones.values()))} of {len(gates) - len(clones)} gates")


if __name__ == "__main__":
    main()
