#!/usr/bin/env python3
"""Picture of a stream with every cell drawn, slices included.

    gds_image.py --layers LAYERS.lyp --width PIXELS --show LAYER.. LAYOUT.gds PICTURE.png
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--show", nargs="+", required=True, help="layer names drawn, such as M4")
    parser.add_argument("layout")
    parser.add_argument("picture")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.layout, 0)
    view.load_layer_props(args.layers)
    # Only the routing layers named are drawn: the supply mesh and the
    # outline layers over the die would cover everything below them.
    colors = [0x3060ff, 0xff4040, 0x30d050, 0xffd020, 0xd040ff, 0x30e0e0]
    shown = 0
    for layer in view.each_layer():
        words = layer.name.split()
        layer.visible = len(words) > 4 and words[3] in args.show and words[4] == "drawing"
        if layer.visible:
            color = colors[args.show.index(words[3]) % len(colors)]
            layer.fill_color = color
            layer.frame_color = color
            layer.dither_pattern = 1
            shown += 1
    if not shown:
        sys.exit(f"gds_image: none of {' '.join(args.show)} is in {args.layers}")
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_image: {args.layout} has no single top cell")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.picture, args.width, height)
    print(f"gds_image: {args.picture} ({args.width} x {height}) of {top.name}, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
