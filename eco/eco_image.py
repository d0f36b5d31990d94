#!/usr/bin/env python3
"""Picture of the ECO on the top: frozen cells in grey, the cells that the
final DEF adds in red, and the wires of the nets that it reroutes in yellow,
over an area of the die.

    eco_image.py --start START.def --final FINAL.def --lef CELLS.lef.. --area X0 Y0 X1 Y1 PICTURE.png
"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import read_def, wire_points  # noqa: E402

STYLES = {1: (0x606060, 0x808080), 2: (0xff3030, 0xff6060), 3: (0xffd020, 0xffd020)}


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("picture")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, _, start_cells, start_nets = read_def(args.start)
    _, _, final_cells, final_nets = read_def(args.final)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {number: layout.layer(number, 0) for number in STYLES}
    added = 0
    for name, entry in final_cells.items():
        if entry is None:
            continue
        master, (x, y) = entry
        if master not in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        width, height = sizes[master]
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        new = name not in start_cells
        added += new
        # New cells are a few pixels wide at this scale, so each is drawn with a halo.
        top.shapes(layers[2 if new else 1]).insert(box.enlarged(round(0.5 * units)) if new else box)
    rerouted = [name for name in final_nets if name not in start_nets or start_nets[name][1] != final_nets[name][1]]
    for name in rerouted:
        for points in wire_points(final_nets[name][1]):
            if len(points) > 1:
                top.shapes(layers[3]).insert(db.Path([db.Point(x, y) for x, y in points], round(0.15 * units)))
    if not added:
        print(f"eco_image: {args.final} adds no cell to {args.start}", file=sys.stderr)
        return 1

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "eco.oas")
        layout.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.load_layout(path, 0)
        for number in (1, 3, 2):
            fill, frame = STYLES[number]
            node = lay.LayerProperties()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        x0, y0, x1, y1 = args.area
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        height = round(args.width * (y1 - y0) / (x1 - x0))
        view.save_image(args.picture, args.width, height)
    print(f"eco_image: {added} new cells and {len(rerouted)} rerouted nets drawn in {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
