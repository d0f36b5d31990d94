#!/usr/bin/env python3
"""Hold the final layouts of the slice and the binner to the targets that
sign-off does not judge: slice utilization, the top's aspect ratio, the
channels between slices, the keep-out at the south-west corner, the SLVT
share of each level, and the IR drop of both levels together.

    check_targets.py --slice-def FILE --top-def FILE --tech-lef FILE --lef FILE..
                     --reports build/signoff
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box_of, read_lef_sizes  # noqa: E402

# Targets. The slice's 53% may move by one point either way, and the
# top's 1.4:1 by 0.05.
SLICE_UTILIZATION = (52.0, 54.0)
TOP_ASPECT = (1.35, 1.45)
CHANNEL_MAX_UM = 12.0
KEEPOUT = (0.0, 0.0, 30.0, 30.0)
KEEPOUT_TOP_METAL = 7
SLVT_MAX_PCT = 35.0
IR_TOTAL_PCT = 3.0
IR_SHARES = {"bin_slice": 0.6, "binner": 2.4}

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7")
UNCOUNTED = re.compile(r"^(FILLER|DECAP)\w*_ASAP7")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SLVT = re.compile(r"_ASAP7_75t_SL$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def metal_number(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else 0


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def transform(rect, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    table = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y),
             "FS": lambda x, y: (x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}
    moved = [table[orient](x, y) for x, y in corners]
    return (min(p[0] for p in moved), min(p[1] for p in moved), max(p[0] for p in moved), max(p[1] for p in moved))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


class Def:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", self.text).group(1)
        self.die_points = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", die)]
        self.rows = [(int(x) / self.units, int(y) / self.units, (int(x) + int(n) * int(step)) / self.units)
                     for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)",
                                                     self.text, re.M)]
        self.components = {}
        for words in (s.split() for s in statements(section(self.text, "COMPONENTS"))):
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[i + 2]) / self.units, int(words[i + 3]) / self.units, words[i + 5])
            self.components[words[1]] = (words[2], place)

    def die(self):
        xs = [p[0] for p in self.die_points]
        ys = [p[1] for p in self.die_points]
        return (min(xs), min(ys), max(xs), max(ys))


def read_tech(path):
    """Default wire widths of the metal layers and the fixed vias' shapes (um)."""
    widths, vias = {}, {}
    layer, via, via_layer = None, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths and len(words) >= 2:
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            vias[via].append((via_layer, tuple(float(v) for v in words[1:5])))
        elif via and words[0] == "END" and words[1:2] == [via]:
            via = None
    return widths, vias


def def_vias(design, lef_vias):
    """Every via's rectangles by layer, relative to its origin (um)."""
    vias = dict(lef_vias)
    units = design.units
    for text in statements(section(design.text, "VIAS")):
        name = text.split()[1]
        rects = [(layer, tuple(int(v) / units for v in coords))
                 for layer, *coords in re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if rule:
            cut = [int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
            spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
            enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            grid = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            rows, columns = (int(grid.group(1)), int(grid.group(2))) if grid else (1, 1)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text)
            dx, dy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            bottom, cut_layer, top = rule.groups()
            for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (cut_layer, 0, 0), (top, enclosure[2], enclosure[3])):
                rects.append((layer, ((dx - width / 2 - ex) / units, (dy - height / 2 - ey) / units,
                                      (dx + width / 2 + ex) / units, (dy + height / 2 + ey) / units)))
        vias[name] = rects
    return vias


def route_shapes(text, units, widths, vias, special):
    """Shapes of one net's routing: (layer, rectangle in um)."""
    shapes = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        position = 1
        half = widths.get(layer, 0.0) / 2
        if special and position < len(words) and re.fullmatch(r"\d+", words[position]):
            half = int(words[position]) / units / 2
            position += 1
        previous = None
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if previous is not None and len(values) >= 2 and values[0] == "*" and values[1] == "*":
                    point = previous
                else:
                    x = previous[0] if values[0] == "*" else int(values[0]) / units
                    y = previous[1] if values[1] == "*" else int(values[1]) / units
                    point = (x, y)
                if previous is not None:
                    shapes.append((layer, (min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                                           max(previous[0], point[0]) + half, max(previous[1], point[1]) + half)))
                previous = point
                position = end + 1
            elif word == "RECT" and previous is not None:
                dx0, dy0, dx1, dy1 = (int(v) / units for v in words[position + 2:position + 6])
                shapes.append((layer, (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1)))
                position += 7
            elif word in vias and previous is not None:
                for via_layer, (x0, y0, x1, y1) in vias[word]:
                    shapes.append((via_layer, (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)))
                position += 1
            elif word in ("MASK", "STYLE", "SHAPE", "TAPERRULE"):
                position += 2
            else:
                position += 1
    return shapes


def near(text, units, limit_um):
    """Whether a statement has any coordinate below the limit, which every
    shape inside the south-west corner needs."""
    limit = limit_um * units
    return any(v != "*" and int(v) < limit for point in POINT.findall(text) for v in point)


def check_keepout(design, sizes, tech_widths, lef_vias):
    misses = []
    box = KEEPOUT
    inside = [f"{name} ({master})" for name, (master, place) in design.components.items()
              if place and master in sizes and overlaps(box_of(place, sizes[master]), box)]
    if inside:
        misses.append(f"binner: {len(inside)} cells in the keep-out, such as {', '.join(inside[:5])}")
    unknown = sorted({m for m, _ in design.components.values() if m not in sizes})
    if unknown:
        misses.append(f"binner: no size for {', '.join(unknown[:5])}")

    units = design.units
    vias = def_vias(design, lef_vias)
    shapes = []
    for text in statements(section(design.text, "PINS")):
        name = text.split()[1]
        pending = []
        for match in re.finditer(r"\+ LAYER (\S+)(?: \+ \w+ \S+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                 r"|\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\w+)", text):
            if match.group(1):
                pending.append((match.group(1), tuple(int(v) / units for v in match.group(2, 3, 4, 5))))
            else:
                x, y, orient = int(match.group(6)) / units, int(match.group(7)) / units, match.group(8)
                for layer, rect in pending:
                    x0, y0, x1, y1 = transform(rect, orient)
                    shapes.append((f"pin {name}", layer, (x + x0, y + y0, x + x1, y + y1)))
                pending = []
    for kind in ("SPECIALNETS", "NETS"):
        for text in statements(section(design.text, kind)):
            if not near(text, units, box[2] + 5.0):
                continue
            name = text.split()[1]
            for layer, rect in route_shapes(text, units, tech_widths, vias, kind == "SPECIALNETS"):
                shapes.append((f"net {name}", layer, rect))
    for text in statements(section(design.text, "FILLS")):
        layer = text.split()[2]
        for coords in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            shapes.append(("fill", layer, tuple(int(v) / units for v in coords)))

    found = {}
    for owner, layer, rect in shapes:
        if layer.startswith("M") and 1 <= metal_number(layer) <= KEEPOUT_TOP_METAL and overlaps(rect, box):
            found.setdefault(layer, []).append(f"{owner} at {rect[0]:.3f},{rect[1]:.3f} to {rect[2]:.3f},{rect[3]:.3f}")
    for layer in sorted(found, key=metal_number):
        misses.append(f"binner: {len(found[layer])} {layer} shapes in the keep-out, such as {'; '.join(found[layer][:3])}")
    routed = sum(1 for text in statements(section(design.text, "NETS")) if "ROUTED" in text)
    print(f"binner: keep-out {box[0]:g},{box[1]:g} to {box[2]:g},{box[3]:g} um, {len(inside)} cells and "
          f"{sum(len(v) for v in found.values())} M1 to M{KEEPOUT_TOP_METAL} shapes in it, of {len(shapes)} pin, wire, via "
          f"and fill shapes near it ({routed} routed nets)")
    if routed == 0:
        misses.append("binner: the layout has no routed net, so its wires could not be checked")
    return misses


def slvt_share(design, level):
    cells = [m for m, _ in design.components.values() if STANDARD.search(m) and not PHYSICAL.match(m)]
    slvt = sum(1 for m in cells if SLVT.search(m))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    print(f"{level}: {slvt} SLVT of {len(cells)} cells (fill, decap and taps aside), {share:.1f}% "
          f"(at most {SLVT_MAX_PCT:g}%)")
    if not cells:
        return [f"{level}: no standard cells found"]
    return [f"{level}: SLVT {share:.1f}% of cells, over {SLVT_MAX_PCT:g}%"] if share > SLVT_MAX_PCT else []


def slice_utilization(design, sizes):
    # The slice's core is its whole outline, so the die is the core. Sign-off's
    # own figure divides by the rows' bounding box instead, which leaves out the
    # mask column at the east edge.
    if len(design.die_points) != 2:
        return [f"bin_slice: the die is a polygon of {len(design.die_points)} points, not a rectangle"]
    x0, y0, x1, y1 = design.die()
    core_area = (x1 - x0) * (y1 - y0)
    missing = sorted({m for m, _ in design.components.values() if m not in sizes})
    if missing:
        return [f"bin_slice: no LEF size for {', '.join(missing[:5])}"]
    area = sum(sizes[m][0] * sizes[m][1] for m, _ in design.components.values() if not UNCOUNTED.match(m))
    utilization = 100.0 * area / core_area
    low, high = SLICE_UTILIZATION
    print(f"bin_slice: utilization {utilization:.2f}% of a {x1 - x0:.3f} x {y1 - y0:.3f} um core, {core_area:.0f} um2 "
          f"(standard cells with taps and macros, {area:.0f} um2; {low:g} to {high:g}%)")
    if not low <= utilization <= high:
        return [f"bin_slice: utilization {utilization:.2f}%, outside {low:g} to {high:g}%"]
    return []


def top_aspect(design):
    x0, y0, x1, y1 = design.die()
    aspect = (x1 - x0) / (y1 - y0)
    low, high = TOP_ASPECT
    print(f"binner: die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}:1 ({low:g} to {high:g})")
    misses = []
    if len(design.die_points) != 2:
        misses.append(f"binner: the die is a polygon of {len(design.die_points)} points, not a rectangle")
    if not low <= aspect <= high:
        misses.append(f"binner: aspect {aspect:.3f}:1, outside {low:g} to {high:g}")
    return misses


def channels(design, sizes):
    slices = {n: box_of(p, sizes[m]) for n, (m, p) in design.components.items() if m == "bin_slice" and p}
    if len(slices) != 4 or "bin_slice" not in sizes:
        return [f"binner: {len(slices)} placed slices found, 4 wanted"]
    misses = []
    names = sorted(slices)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = slices[first], slices[second]
            if a[1] < b[3] and a[3] > b[1]:
                gap = max(b[0] - a[2], a[0] - b[2])
                print(f"binner: channel between {first} and {second} {gap:.2f} um (at most {CHANNEL_MAX_UM:g})")
                if gap > CHANNEL_MAX_UM:
                    misses.append(f"binner: channel between {first} and {second} is {gap:.2f} um")
                if gap < 0:
                    misses.append(f"binner: {first} and {second} overlap")
            elif a[0] < b[2] and a[2] > b[0]:
                gap = max(b[1] - a[3], a[1] - b[3])
                print(f"binner: spine between {first} and {second} {gap:.2f} um")
    return misses


def ir_split(reports, top_report, slice_report):
    misses, total = [], 0.0
    for level, share in IR_SHARES.items():
        name = top_report if level == "binner" else slice_report
        path = os.path.join(reports, name, "report.json")
        try:
            figures = json.load(open(path)).get("figures", {})
        except (OSError, ValueError) as error:
            misses.append(f"IR: no sign-off report of {level} ({error})")
            continue
        if not isinstance(figures.get("ir_drop_pct"), (int, float)):
            misses.append(f"IR: {path} has no ir_drop_pct")
            continue
        drop = float(figures["ir_drop_pct"])
        total += drop
        print(f"IR: {level} {drop:.3f}% from {path} (its share {share:g}%, which its sign-off run judges)")
    if not misses:
        print(f"IR: both levels {total:.3f}% (at most {IR_TOTAL_PCT:g}%)")
        if total > IR_TOTAL_PCT:
            misses.append(f"IR: both levels drop {total:.3f}%, over {IR_TOTAL_PCT:g}%")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEF files")
    parser.add_argument("--reports", required=True, help="folder of the sign-off runs, one folder a level")
    parser.add_argument("--top-report", default="binner", help="the top's run in that folder, such as binner_1200")
    parser.add_argument("--slice-report", default="bin_slice", help="the slice's run in that folder, such as bin_slice_1200")
    args = parser.parse_args()

    misses = []
    missing = [f for f in [args.tech_lef] + args.lef if not os.path.isfile(f)]
    if missing:
        misses.append(f"missing LEF {', '.join(missing)}")
    sizes = read_lef_sizes([f for f in args.lef if os.path.isfile(f)])
    tech_widths, lef_vias = read_tech(args.tech_lef) if os.path.isfile(args.tech_lef) else ({}, {})
    print(f"read {len(args.lef) + 1} LEF files: {len(sizes)} cells and macros")

    if os.path.isfile(args.slice_def):
        print(f"read {args.slice_def}")
        design = Def(args.slice_def)
        misses += slice_utilization(design, sizes)
        misses += slvt_share(design, "bin_slice")
    else:
        misses.append(f"bin_slice: no layout {args.slice_def}")
    if os.path.isfile(args.top_def):
        print(f"read {args.top_def}")
        design = Def(args.top_def)
        misses += top_aspect(design)
        misses += channels(design, sizes)
        misses += check_keepout(design, sizes, tech_widths, lef_vias)
        misses += slvt_share(design, "binner")
    else:
        misses.append(f"binner: no layout {args.top_def}")
    misses += ir_split(args.reports, args.top_report, args.slice_report)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_targets: {'PASS' if not misses else f'FAIL ({len(misses)} misses)'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
