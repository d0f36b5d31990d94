#!/usr/bin/env python3
"""Picture of a stream with every cell drawn, slices included.

    gds_image.py --layers LAYERS.lyp --width PIXELS --show LAYER.. LAYOUT.gds PICTURE.png
    gds_image.py ... --outline PATTERN --lef MACRO.lef.. --pins LAYER.. LAYOUT.gds PICTURE.png
"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

OUTLINE_FILL = 0xf2e6c4
OUTLINE_FRAME = 0xffffff
LABEL_COLOR = 0x302818
PIN_COLOR = 0xffe000
PIN_MARKER_PIXELS = 12


def fail(message):
    sys.exit(f"gds_image: {message}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        origin = (0.0, 0.0)
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    origin = (0.0, 0.0)
                elif macro and words[0] == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif macro and words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                    sizes[macro] = db.DBox(-origin[0], -origin[1], width - origin[0], height - origin[1])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def macro_boxes(layout, top, pattern, sizes):
    """Placed outline of every instance, at any depth, of a cell whose name matches."""
    matched = [cell for cell in layout.each_cell() if pattern.fullmatch(cell.name)]
    if not matched:
        fail(f"no cell matches {pattern.pattern}")
    outlines = {}
    for cell in matched:
        if not cell.bbox().empty():
            outlines[cell.cell_index()] = cell.dbbox()
        elif cell.name in sizes:
            outlines[cell.cell_index()] = sizes[cell.name]
        else:
            fail(f"{cell.name} has no layout and no SIZE in the LEFs given")
    found = []
    walk = top.begin_instances_rec()
    walk.targets = list(outlines)
    while not walk.at_end():
        placement = walk.dtrans() * walk.inst_dtrans()
        found.append((walk.inst_cell().name, placement * outlines[walk.inst_cell().cell_index()]))
        walk.next()
    if not found:
        fail(f"{top.name} places no cell matching {pattern.pattern}")
    return found


def label_region(layout, text, box):
    """Text polygons centred in a box, turned along its longer side."""
    generator = db.TextGenerator.default_generator()
    upright = box.height() > box.width()
    length, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    plain = generator.text(text, layout.dbu).bbox().to_dtype(layout.dbu)
    scale = min(0.85 * length / plain.width(), 0.3 * across / plain.height())
    region = generator.text(text, layout.dbu, scale)
    if upright:
        region.transform(db.Trans(db.Trans.R90))
    middle = region.bbox().center()
    target = box.center().to_itype(layout.dbu)
    region.move(target.x - middle.x, target.y - middle.y)
    return region


def add_layer(view, layout, number, color, dither, frame=None):
    index = layout.layer(number, 0)
    node = lay.LayerProperties()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color if frame is None else frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--show", nargs="+", required=True, help="layer names drawn, such as M4")
    parser.add_argument("--outline", help="cells drawn as filled, labelled outlines, as a regular expression")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs giving the size of outlined cells without a layout")
    parser.add_argument("--pins", nargs="+", default=[], help="layers whose pin shapes in the top cell get a marker")
    parser.add_argument("layout")
    parser.add_argument("picture")
    args = parser.parse_args()

    for path in [args.layout, args.layers] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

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
    pin_layers = {}
    for layer in view.each_layer():
        words = layer.name.split()
        if len(words) > 4 and words[3] in args.pins and words[4] == "pin":
            pin_layers[words[3]] = (layer.source_layer, layer.source_datatype)
        layer.visible = len(words) > 4 and words[3] in args.show and words[4] == "drawing"
        if layer.visible:
            color = colors[args.show.index(words[3]) % len(colors)]
            layer.fill_color = color
            layer.frame_color = color
            layer.dither_pattern = 1
            shown += 1
    if not shown:
        fail(f"none of {' '.join(args.show)} is in {args.layers}")
    missing = [name for name in args.pins if name not in pin_layers]
    if missing:
        fail(f"no pin layer for {' '.join(missing)} in {args.layers}")
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        fail(f"{args.layout} has no single top cell")
    box = top.dbbox()
    pixel = box.width() / args.width

    # Macros that the stream holds as empty cells are drawn at their LEF
    # size. The viewer's own marks for empty cells would overlap the labels.
    free_layer = max([layout.get_info(i).layer for i in layout.layer_indexes()] + [0]) + 1
    if args.outline:
        view.set_config("ghost-cells-visible", "false")
        outlines = macro_boxes(layout, top, re.compile(args.outline), lef_sizes(args.lef))
        fills = add_layer(view, layout, free_layer, OUTLINE_FILL, 0, OUTLINE_FRAME)
        labels = add_layer(view, layout, free_layer + 1, LABEL_COLOR, 0)
        for name, outline in outlines:
            top.shapes(fills).insert(outline)
            top.shapes(labels).insert(label_region(layout, name, outline))
        print(f"gds_image: {len(outlines)} outlines of {args.outline}")

    # Pins are a fraction of a pixel wide, so each gets a marker of a few
    # pixels, moved inside the die.
    if pin_layers:
        markers = add_layer(view, layout, free_layer + 2, PIN_COLOR, 0)
        reach = PIN_MARKER_PIXELS * pixel / 2
        count = 0
        for name, (number, datatype) in pin_layers.items():
            source = layout.find_layer(number, datatype)
            if source is None:
                fail(f"{args.layout} has no {name} pin shapes")
            for shape in top.shapes(source).each():
                centre = shape.dbbox().center()
                marker = db.DBox(centre.x - reach, centre.y - reach, centre.x + reach, centre.y + reach)
                marker.move(max(0, box.left - marker.left) - max(0, marker.right - box.right),
                            max(0, box.bottom - marker.bottom) - max(0, marker.top - box.top))
                top.shapes(markers).insert(marker)
                count += 1
        if not count:
            fail(f"{top.name} has no pin shapes on {' '.join(pin_layers)}")
        print(f"gds_image: {count} pin markers on {' '.join(pin_layers)}")

    view.max_hier()
    view.zoom_fit()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.picture, args.width, height)
    print(f"gds_image: {args.picture} ({args.width} x {height}) of {top.name}, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
