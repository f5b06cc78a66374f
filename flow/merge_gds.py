#!/usr/bin/env python3
# ==============================================================
# merge_gds.py
# Streams a routed DEF with the kit's cell layouts
# ==============================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# --------------------------------------------------------------
# Reader set-up
# --------------------------------------------------------------

# The technology's layer map stands. Its LEF paths count from the DEF's
# folder, so that a DEF written elsewhere would lose its vias with only
# a warning, and the LEF files are named here in full instead.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False

# Placement blockages and regions are no mask shapes
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Cells come from the kit's GDS as instances. A cell with no layout
# there stays an empty cell, a black box.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 0

# --------------------------------------------------------------
# Stream
# --------------------------------------------------------------

layout = db.Layout()
layout.read(os.path.abspath(args.def_file), options)

drawn = set()
for library in libraries:
    drawn.update(cell.name for cell in library.each_cell())

# Vias are cells of the stream too, and only the LEF's macros need a layout
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

if len(layout.top_cells()) != 1:
    print("merge_gds: more than one top cell", file=sys.stderr)
    sys.exit(1)

top = layout.top_cell()
used = {layout.cell(index).name for index in top.each_child_cell()} & macros
missing = sorted(name for name in used if name not in drawn)
allowed = re.compile(args.allow_empty) if args.allow_empty else None
black_boxes = [name for name in missing if allowed and allowed.fullmatch(name)]
unknown = [name for name in missing if name not in black_boxes]

if unknown:
    print(f"merge_gds: no layout for {', '.join(unknown)}", file=sys.stderr)
    sys.exit(1)

layout.write(args.output)

print(f"merge_gds: top {top.name}, {len(used)} cells used, "
      f"{len(used) - len(black_boxes)} from the kit's GDS, "
      f"black boxes: {', '.join(black_boxes) or 'none'}")
