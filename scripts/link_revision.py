#!/usr/bin/env python3
# ==============================================================
# link_revision.py
# Links the revision tie cells into the netlist
# ==============================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*(TIE(?:HI|LO)\w+)\s+(\w+)\s*\(\s*\.(\w+)\s*\(\s*(\w+)\s*\[(\d+)\]\s*\)\s*\)\s*;")


def read_ties(path, module):
    """Tie cells of the module: (cell, name, pin, wire, bit) in file order."""
    text = open(path).read()
    body = re.search(rf"module\s+{module}\b(.*?)endmodule", text, re.S)
    if body is None:
        sys.exit(f"link_revision: no module {module} in {path}")
    ties = []
    for line in body.group(1).splitlines():
        match = CELL.match(line)
        if match:
            cell, name, pin, wire, bit = match.groups()
            ties.append((cell, name, pin, wire, int(bit)))
    return ties


def unlink(args):
    """Puts the black box back in place of the tie pairs of a layout netlist."""
    netlist = open(args.netlist).read()
    instance = args.instance
    pattern = re.compile(rf"^\s*TIE(HI|LO)\w+\s+\\{re.escape(instance)}\.bit(\d+)_(hi|lo)\s*"
                         rf"\(\s*\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)\s*\)\s*;\n", re.M)
    cells = list(pattern.finditer(netlist))
    rest = pattern.sub("", netlist)
    bits = {}
    for cell in cells:
        net = cell.group(5).strip()
        if net and re.search(rf"\({re.escape(net)}\s*\)|[{{,]\s*{re.escape(net)}\s*[,}}]", rest):
            bits.setdefault(int(cell.group(2)), []).append(net)
    width = len({int(c.group(2)) for c in cells})
    if len(cells) != 2 * width or sorted(bits) != list(range(width)) or any(len(n) != 1 for n in bits.values()):
        sys.exit(f"link_revision: {len(cells)} tie cells of {instance}, not one loaded cell in each of {width} pairs")
    nets = ", ".join(bits[bit][0] for bit in reversed(range(width)))
    box = f"  {args.module} \\{instance}  (\n    .{args.port}({{ {nets} }})\n  );\n"
    first = cells[0].start()
    boxed = pattern.sub("", netlist[:first]) + box + pattern.sub("", netlist[first:])
    open(args.output, "w").write(boxed)
    print(f"link_revision: {len(cells)} tie cells of {instance} replaced by its black box")


def main():
    parser = argparse.ArgumentParser(description="Replaces the black box of the revision module by its tie cells, "
                                                 "or with --unlink the tie cells of a layout netlist by the box")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--source")
    parser.add_argument("--module", default="zbsy_revision")
    parser.add_argument("--port", default="value")
    parser.add_argument("--unlink", action="store_true")
    parser.add_argument("--instance", default="u_ring.u_revision")
    parser.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()
    if args.unlink:
        unlink(args)
        return
    if args.source is None:
        sys.exit("link_revision: --source is needed to link")

    ties = read_ties(args.source, args.module)
    netlist = open(args.netlist).read()
    boxes = list(re.finditer(rf"^\s*{args.module}\s+(\\\S+|\w+)\s*\((.*?)\);\n", netlist, re.S | re.M))
    if len(boxes) != 1:
        sys.exit(f"link_revision: {len(boxes)} instances of {args.module}, one expected")
    box = boxes[0]
    instance = box.group(1).lstrip("\\")
    connection = re.search(rf"\.{args.port}\s*\(\s*\{{(.*?)\}}\s*\)", box.group(2), re.S)
    if connection is None:
        sys.exit(f"link_revision: no bus on .{args.port} of {instance}")
    nets = [n.strip() for n in connection.group(1).split(",")]
    width = len(nets)
    value_net = {width - 1 - i: net for i, net in enumerate(nets)}

    bits = sorted({t[4] for t in ties if t[3] == args.port})
    if bits != list(range(width)) or len(ties) != 2 * width:
        sys.exit(f"link_revision: {len(ties)} ties for {width} bits, one pair a bit expected")

    wires = []
    cells = []
    for cell, name, pin, wire, bit in ties:
        if wire == args.port:
            net = value_net[bit]
        else:
            net = f"\\{instance}.{wire}[{bit}] "
            wires.append(f"  wire {net};\n")
        cells.append(f"  {cell} \\{instance}.{name}  (\n    .{pin}({net})\n  );\n")

    header = f"/* tie cells of {args.module} linked by scripts/link_revision.py */\n"
    linked = netlist[:box.start()] + "".join(cells) + netlist[box.end():]
    first_wire = linked.index("  wire ")
    linked = header + linked[:first_wire] + "".join(wires) + linked[first_wire:]
    open(args.output, "w").write(linked)
    value = sum(1 << t[4] for t in ties if t[3] == args.port and t[0].startswith("TIEHI"))
    print(f"link_revision: {len(ties)} tie cells of {instance}, value 0x{value:02X}")


if __name__ == "__main__":
    main()
