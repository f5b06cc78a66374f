#!/usr/bin/env python3
# ==============================================================
# design_files.py
# Prints file lists from design.json
# ==============================================================

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design_path = root / "design.json"
if design_path.exists():
    design = json.loads(design_path.read_text())
else:
    # Before design.json lists the units: package first, then every unit
    units = sorted(str(p.relative_to(root)) for p in (root / "rtl").glob("*.sv"))
    units.remove("rtl/zbsy_pkg.sv")
    design = {"top": "zonda_bsy", "files": ["rtl/zbsy_pkg.sv"] + units,
              "bench": {"files": []}}

kind = sys.argv[1] if len(sys.argv) > 1 else "rtl"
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
