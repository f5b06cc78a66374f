#!/usr/bin/env python3
# ==============================================================
# design_files.py
# Prints file lists from a design file
# ==============================================================

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
arguments = sys.argv[1:]
design_name = "design.json"
if arguments[:1] == ["--design"]:
    design_name = arguments[1]
    arguments = arguments[2:]
design_path = root / design_name
if design_name != "design.json" and not design_path.exists():
    sys.exit(f"no design file {design_name}")
if design_path.exists():
    design = json.loads(design_path.read_text())
else:
    # Before design.json lists the units: package first, then every unit
    units = sorted(str(p.relative_to(root)) for p in (root / "rtl").glob("*.sv"))
    units.remove("rtl/zbsy_pkg.sv")
    design = {"top": "zonda_bsy", "files": ["rtl/zbsy_pkg.sv"] + units,
              "bench": {"files": []}}

kind = arguments[0] if arguments else "rtl"
if kind == "rtl":
    print(" ".join(design["files"]))
elif kind == "bench":
    print(" ".join(design["bench"]["files"]))
elif kind == "runs":
    # One word per bench run, its plusargs joined by commas
    print(" ".join(",".join(entry.split()) for entry in design["bench"]["plusargs"]))
elif kind == "top":
    print(design["top"])
else:
    sys.exit(f"unknown list {kind}")
