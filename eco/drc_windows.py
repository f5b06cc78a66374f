#!/usr/bin/env python3
# ==============================================================
# drc_windows.py
# ECO wires inside sign-off's sampled DRC windows
# ==============================================================

import argparse
import glob
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_masks import sections, shapes  # noqa: E402


def window_box(path):
    """Clip of a window: the extent of its M3 shapes, else its M2 shapes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer, datatype in ((35, 0), (25, 0)):
        region = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
        if not region.is_empty():
            return region.bbox().to_dtype(layout.dbu)
    sys.exit(f"drc_windows: {path} holds no M2 or M3 shape")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--windows", required=True, help="sign-off's drc folder")
    args = parser.parse_args()

    nets, _ = sections(open(args.def_path).readlines())
    touched = [line.strip() for line in open(args.nets) if line.strip()]
    points = []
    for name in touched:
        for shape in shapes(nets.get(name, [])):
            for point in shape[2:]:
                if isinstance(point, tuple):
                    points.append((int(point[0]) / 1000, int(point[1]) / 1000))
    points = sorted(set(points))
    files = sorted(glob.glob(f"{args.windows}/window*.gds"),
                   key=lambda f: int(re.findall(r"\d+", Path(f).name)[0]))
    if not files or not points:
        sys.exit("drc_windows: no windows or no wire points")

    inside = set()
    for path in files:
        box = window_box(path)
        hits = [p for p in points if box.left <= p[0] <= box.right and box.bottom <= p[1] <= box.top]
        if hits:
            inside.update(hits)
            print(f"{Path(path).stem}: {box}, {len(hits)} of {len(points)} wire points")
    print(f"{len(files)} windows; {len(inside)} of {len(points)} wire points of the "
          f"{len(touched)} touched nets lie in a checked window")
    outside = [p for p in points if p not in inside]
    if outside:
        xs = [p[0] for p in outside]
        ys = [p[1] for p in outside]
        print(f"outside: x {min(xs):.2f} to {max(xs):.2f}, y {min(ys):.2f} to {max(ys):.2f}")


if __name__ == "__main__":
    main()
