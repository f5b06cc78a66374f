#!/usr/bin/env python3
# ==============================================================
# picture.py
# Close view of the ECO's wires
# ==============================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_masks import sections, shapes  # noqa: E402

LAYER_COLORS = {"M1": "#4a90d9", "M2": "#d94a4a", "M3": "#3aa655", "M4": "#c9a227"}
LAYER_WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24}


def macro_sizes(lefs):
    sizes = {}
    name = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]) * 1000, float(words[3]) * 1000)
    return sizes


def components(lines):
    found = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cells drawn filled")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.def_path).readlines()
    nets, _ = sections(lines)
    touched = [line.strip() for line in open(args.nets) if line.strip()]
    cells = components(lines)
    sizes = macro_sizes(args.lef)

    # Window around the touched nets' wires
    points = []
    for name in touched:
        for shape in shapes(nets.get(name, [])):
            for point in shape[2:]:
                if isinstance(point, tuple):
                    points.append((int(point[0]), int(point[1])))
    if not points:
        sys.exit("picture: the touched nets have no wires")
    margin = args.margin * 1000
    x1 = min(p[0] for p in points) - margin
    y1 = min(p[1] for p in points) - margin
    x2 = max(p[0] for p in points) + margin
    y2 = max(p[1] for p in points) + margin
    scale = 0.06

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    marked = layout.layer(2, 0)
    held = layout.layer(10, 0)
    metal = {layer: layout.layer(20 + index, 0) for index, layer in enumerate(LAYER_COLORS)}

    # Cells: outlines, the ECO's cells filled
    for name, (master, x, y) in cells.items():
        width, height = sizes.get(master, (0, 0))
        if not width or x + width < x1 or x > x2 or y + height < y1 or y > y2:
            continue
        cell_box = db.Box(x, y, int(x + width), int(y + height))
        top.shapes(marked if name in args.cells else outline).insert(cell_box)

    # Held wires on one layer, the touched nets on one layer each
    def draw(name, target):
        for shape in shapes(nets.get(name, [])):
            layer, kind = shape[0], shape[1]
            if kind != "wire" or layer not in LAYER_WIDTHS:
                continue
            (ax, ay), (bx, by) = [(int(p[0]), int(p[1])) for p in shape[2:4]]
            half = LAYER_WIDTHS[layer] // 2
            top.shapes(target(layer)).insert(
                db.Box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))

    for name in nets:
        if name not in touched:
            draw(name, lambda layer: held)
    for name in touched:
        draw(name, lambda layer: metal[layer])

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    view.clear_layers()
    styles = [("1/0", "#ffffff", "#b0b0b0", 1), ("2/0", "#e8b0e8", "#a040a0", 0),
              ("10/0", "#e2e2e2", "#e2e2e2", 0)]
    styles += [(f"{20 + index}/0", color, color, 0) for index, color in enumerate(LAYER_COLORS.values())]
    for source, fill, frame, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    width = int((x2 - x1) * scale)
    height = int((y2 - y1) * scale)
    view.save_image(args.output, width, height)
    print(f"picture: {len(touched)} nets, window {x1 / 1000:.1f} {y1 / 1000:.1f} "
          f"{x2 / 1000:.1f} {y2 / 1000:.1f} um, {width} x {height} px")


if __name__ == "__main__":
    main()
