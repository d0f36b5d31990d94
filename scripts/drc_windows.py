#!/usr/bin/env python3
"""Windows of a die that sampled DRC runs have drawn: each run folder's
window*.gds stands for one window of the die's grid of square windows, found
from the centre of its clipped metal, and the union over all folders is
counted. With --ledger, the windows of each folder counted are appended to a
ledger file, and the windows of earlier lines count too, so that a draw's
folder can be cleared once it has been counted. With --contents, the level's
final DEF gives what each window holds, the windows never drawn against the
drawn ones."""

import argparse
import collections
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

# A window's clip is its side and a halo of under 1 um. A layer that spans
# more than this margin beyond the side runs past the window (long cell
# shapes and pins are kept whole) and tells nothing of its place.
WINDOW_MARGIN_UM = 2.5


def window_cell(path, size, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # The clip of the window is the largest extent among its layers; a layer
    # that empty space cuts short only gives a smaller one.
    best = None
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        fits = extent.width() < size[0] + WINDOW_MARGIN_UM and extent.height() < size[1] + WINDOW_MARGIN_UM
        if fits and (best is None or extent.area() > best.area()):
            best = extent
    if best is None:
        raise ValueError(f"{path}: no layer within a window's extent")
    centre_x = (best.left + best.right) / 2
    centre_y = (best.bottom + best.top) / 2
    column = min(int(centre_x // size[0]), columns - 1)
    row = min(int(centre_y // size[1]), rows - 1)
    # A clip that holds only a small shape (a window of empty die with a
    # neighbour's shape in its halo) tells its window no better than that.
    placed = best.width() > size[0] / 2 and best.height() > size[1] / 2
    return column, row, placed


# What a window holds, from the level's DEF and the LEF views of its cells,
# macros and slices

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUPPLY_USES = ("POWER", "GROUND")


def read_lefs(paths):
    """Sizes, block class and pin boxes (pin, box) of every macro, and the
    number of boxes in every fixed via, all in um"""
    masters, vias = {}, {}
    for path in paths:
        macro = pin = via = None
        in_obstruction = False
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": (0.0, 0.0), "block": False, "pins": [], "supplies": set()}
                masters[words[1]] = macro
            elif key == "VIA" and macro is None and len(words) > 1:
                via = words[1]
                vias[via] = 0
            elif key == "END":
                if len(words) == 1 or words[1] == ";":
                    in_obstruction = False
                elif via is not None and words[1] == via:
                    via = None
                elif macro is not None and pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro["name"]:
                    macro = None
            elif macro is not None:
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    macro["block"] = words[1] == "BLOCK"
                elif key == "PIN":
                    pin = words[1]
                elif key == "USE" and pin is not None and words[1] in SUPPLY_USES:
                    macro["supplies"].add(pin)
                elif key == "OBS":
                    in_obstruction = True
                elif key == "RECT" and pin is not None and not in_obstruction:
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)][-4:]
                    macro["pins"].append((pin, numbers))
            elif via is not None and key == "RECT":
                vias[via] += 1
    return masters, vias


def def_statements(path):
    """(section, statement) for every statement of the DEF's sections"""
    section, parts = None, []
    for line in open(path):
        text = line.strip()
        if section is None:
            match = re.match(r"^([A-Z]+) \d+ ;$", text)
            if match:
                section = match.group(1)
            elif text.startswith("DIEAREA"):
                yield "DIEAREA", text
            continue
        if text == f"END {section}":
            section, parts = None, []
            continue
        parts.append(text)
        if text.endswith(";"):
            yield section, " ".join(parts)
            parts = []


def placed_box(origin, orientation, size, box):
    """A master's box (um) placed at origin (DEF units) in the orientation"""
    width, height = size
    x0, y0, x1, y1 = box
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


class WindowContents:
    def __init__(self, die, columns, rows):
        self.columns, self.rows = columns, rows
        self.size = (die[0] / columns, die[1] / rows)
        self.logic = collections.Counter()
        self.physical = collections.Counter()
        self.macros = collections.defaultdict(dict)
        self.signal = collections.defaultdict(collections.Counter)
        self.signal_vias = collections.Counter()
        self.shapes = collections.Counter()
        self.straps = collections.defaultdict(collections.Counter)
        self.strap_vias = collections.Counter()
        self.pins = collections.Counter()
        self.macro_pins = collections.Counter()

    def window(self, x, y):
        column = min(max(int(x // self.size[0]), 0), self.columns - 1)
        row = min(max(int(y // self.size[1]), 0), self.rows - 1)
        return column, row

    def add_length(self, table, layer, x0, y0, x1, y1):
        """A wire's centre line, cut at the windows' edges"""
        if x0 == x1 and y0 == y1:
            return
        along_x = y0 == y1
        low, high = (min(x0, x1), max(x0, x1)) if along_x else (min(y0, y1), max(y0, y1))
        side = self.size[0] if along_x else self.size[1]
        count = self.columns if along_x else self.rows
        fixed = self.window(x0, y0)[1] if along_x else self.window(x0, y0)[0]
        first = min(max(int(low // side), 0), count - 1)
        last = min(max(int(high // side), 0), count - 1)
        for index in range(first, last + 1):
            length = min(high, (index + 1) * side) - max(low, index * side)
            if index == count - 1:
                length = high - max(low, index * side)
            if length > 0:
                cell = (index, fixed) if along_x else (fixed, index)
                table[cell][layer] += length

    def add_box(self, name, box):
        """The share of each window that a macro's box covers"""
        x0, y0, x1, y1 = box
        first_column, first_row = self.window(x0, y0)
        last_column, last_row = self.window(x1 - 1e-6, y1 - 1e-6)
        area = self.size[0] * self.size[1]
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                width = min(x1, (column + 1) * self.size[0]) - max(x0, column * self.size[0])
                height = min(y1, (row + 1) * self.size[1]) - max(y0, row * self.size[1])
                if width > 0 and height > 0:
                    self.macros[(column, row)][name] = width * height / area


def read_def_contents(path, masters, lef_vias, columns, rows):
    units = 1000.0
    contents = None
    def_vias = {}
    die = None
    for section, statement in def_statements(path):
        if section == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", statement)]
            die = (numbers[2] / units, numbers[3] / units)
            contents = WindowContents(die, columns, rows)
            continue
        if contents is None:
            raise ValueError(f"{path}: no DIEAREA ahead of the sections")
        if section == "VIAS":
            name = statement.split()[1]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            def_vias[name] = int(rowcol.group(1)) * int(rowcol.group(2)) + 2 if rowcol \
                else statement.count("+ RECT") + statement.count("+ POLYGON")
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                continue
            name, master_name = match.group(1), match.group(2)
            origin = (int(match.group(3)) / units, int(match.group(4)) / units)
            master = masters.get(master_name)
            if master is None:
                raise ValueError(f"{path}: no LEF view of {master_name} ({name})")
            if master["block"]:
                size = master["size"]
                contents.add_box(name.replace("\\", ""), placed_box(origin, match.group(5), size, (0, 0, *size)))
                for pin, box in master["pins"]:
                    if pin in master["supplies"]:
                        continue
                    x0, y0, x1, y1 = placed_box(origin, match.group(5), size, box)
                    contents.macro_pins[contents.window((x0 + x1) / 2, (y0 + y1) / 2)] += 1
                continue
            centre = (origin[0] + master["size"][0] / 2, origin[1] + master["size"][1] / 2)
            table = contents.physical if PHYSICAL_CELLS.match(master_name) else contents.logic
            table[contents.window(*centre)] += 1
        elif section == "PINS":
            use = re.search(r"\+ USE (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if place and not (use and use.group(1) in SUPPLY_USES):
                contents.pins[contents.window(int(place.group(1)) / units, int(place.group(2)) / units)] += 1
        elif section in ("SPECIALNETS", "NETS"):
            use = re.search(r"\+ USE (\S+)", statement.split("+ ROUTED")[0])
            supply = section == "SPECIALNETS" or (use is not None and use.group(1) in SUPPLY_USES)
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", statement)[1:]:
                read_path(piece, supply, contents, def_vias, lef_vias, units)
    if contents is None:
        raise ValueError(f"{path}: no DIEAREA")
    return contents


def read_path(piece, supply, contents, def_vias, lef_vias, units):
    words = re.findall(r"\([^)]*\)|\S+", piece)
    layer, last = words[0], None
    index = 1
    while index < len(words):
        word = words[index]
        index += 1
        if word == "+":
            if index < len(words) and words[index] == "SHAPE":
                index += 2
                continue
            break
        if word == ";":
            break
        if word[0] == "(":
            values = word[1:-1].split()
            point = (last[0] if values[0] == "*" else int(values[0]) / units,
                     last[1] if values[1] == "*" else int(values[1]) / units)
            if last is not None:
                table = contents.straps if supply else contents.signal
                contents.add_length(table, layer, *last, *point)
                if not supply:
                    contents.shapes[contents.window(min(last[0], point[0]), min(last[1], point[1]))] += 1
            last = point
        elif word == "RECT":
            offsets = [int(value) / units for value in words[index][1:-1].split()]
            index += 1
            if not supply and last is not None:
                contents.shapes[contents.window(last[0] + min(offsets[0], offsets[2]),
                                                last[1] + min(offsets[1], offsets[3]))] += 1
        elif word in ("TAPER", "VIRTUAL"):
            continue
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif re.fullmatch(r"-?\d+", word) and last is None:
            continue
        elif last is not None:
            boxes = def_vias.get(word, lef_vias.get(word))
            if boxes is None:
                raise ValueError(f"via {word} has no definition in the DEF or the LEF files")
            if supply:
                contents.strap_vias[contents.window(*last)] += 1
            else:
                contents.signal_vias[contents.window(*last)] += 1
                contents.shapes[contents.window(*last)] += boxes


def layer_lengths(counter):
    return " ".join(f"{layer} {length:.0f}" for layer, length in sorted(counter.items(), key=lambda item: item[0]) if length >= 0.5)


def print_contents(contents, covered):
    cells = [(column, row) for row in range(contents.rows) for column in range(contents.columns)]
    never = [cell for cell in cells if cell not in covered]
    print(f"windows of {contents.size[0]:.3f} x {contents.size[1]:.3f} um, {len(cells)} in all, "
          f"{len(never)} never drawn")
    print("signal shapes: segments, patches and via boxes of signal nets, each counted in the window "
          "of its lower-left corner")
    print("never drawn, column,row: logic cells, tap/fill/decap cells, macros covering (share of the window), "
          "signal wire um by layer, signal vias, signal shapes, supply strap um by layer, supply vias, "
          "ports, macros' signal pin shapes")
    for cell in never:
        macros = ", ".join(f"{name} {share:.0%}" for name, share in sorted(contents.macros[cell].items(),
                                                                         key=lambda item: -item[1]))
        print(f"  {cell[0]},{cell[1]}: cells {contents.logic[cell]}, physical {contents.physical[cell]}, "
              f"macros [{macros or '-'}], signal [{layer_lengths(contents.signal[cell]) or '-'}], "
              f"vias {contents.signal_vias[cell]}, shapes {contents.shapes[cell]}, "
              f"straps [{layer_lengths(contents.straps[cell]) or '-'}], strap vias {contents.strap_vias[cell]}, "
              f"ports {contents.pins[cell]}, macro signal pins {contents.macro_pins[cell]}")

    def figures(group):
        def column(values):
            return (f"{statistics.mean(values):9.1f}{statistics.median(values):9.1f}"
                    f"{min(values):9.0f}{max(values):9.0f}") if values else ""
        return [
            ("logic cells", column([contents.logic[cell] for cell in group])),
            ("tap/fill/decap cells", column([contents.physical[cell] for cell in group])),
            ("macro share %", column([100 * sum(contents.macros[cell].values()) for cell in group])),
            ("signal wire um", column([sum(contents.signal[cell].values()) for cell in group])),
            ("signal vias", column([contents.signal_vias[cell] for cell in group])),
            ("signal shapes", column([contents.shapes[cell] for cell in group])),
            ("strap um", column([sum(contents.straps[cell].values()) for cell in group])),
            ("ports", column([contents.pins[cell] for cell in group])),
            ("macro signal pins", column([contents.macro_pins[cell] for cell in group])),
        ]

    drawn = [cell for cell in cells if cell in covered]
    print(f"\n{'':22}{'never drawn (' + str(len(never)) + ')':>36}    {'drawn (' + str(len(drawn)) + ')':>36}")
    print(f"{'':22}" + f"{'mean':>9}{'median':>9}{'least':>9}{'most':>9}" * 2)
    for (label, left), (_, right) in zip(figures(never), figures(drawn)):
        print(f"{label:<22}{left}    {right}")
    for label, group in (("never drawn", never), ("drawn", drawn)):
        empty = sum(1 for cell in group if not contents.signal[cell])
        covered_half = sum(1 for cell in group if sum(contents.macros[cell].values()) > 0.5)
        no_cells = sum(1 for cell in group if not contents.logic[cell])
        print(f"{label}: {empty} without a signal wire, {no_cells} without a logic cell, "
              f"{covered_half} over half covered by macros")
    by_macro = collections.Counter()
    for cell in never:
        if contents.macros[cell]:
            by_macro[max(contents.macros[cell].items(), key=lambda item: item[1])[0]] += 1
    if by_macro:
        print("never drawn, by the macro that covers most of the window: "
              + ", ".join(f"{name} {count}" for name, count in sorted(by_macro.items())))
    signal_total = collections.Counter()
    for cell in never:
        signal_total.update(contents.signal[cell])
    print(f"never drawn, signal wire um by layer: {layer_lengths(signal_total) or '-'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window side in um")
    parser.add_argument("--need", help="file of column,row windows that must be drawn, listed one by one")
    parser.add_argument("--missing", action="store_true",
                        help="also print a map of the grid (x drawn, . never drawn) and list the windows never drawn")
    parser.add_argument("--ledger", help="file of windows counted before, one line a folder; "
                        "the folders counted now are appended")
    parser.add_argument("--contents", metavar="DEF",
                        help="the level's final DEF: print what each window never drawn holds, and the never "
                        "drawn against the drawn")
    parser.add_argument("--lef", nargs="+", default=[],
                        help="with --contents: technology, cell and macro LEF files, and the slice's abstract at the top")
    parser.add_argument("folders", nargs="*", help="drc folders of sign-off runs")
    args = parser.parse_args()

    # The die is cut into as many equal windows as 10 um windows would need.
    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    size = (args.die[0] / columns, args.die[1] / rows)
    covered = set()
    drawn_by = {}
    ledger_lines = []
    try:
        if args.ledger and os.path.exists(args.ledger):
            for number, line in enumerate(open(args.ledger), 1):
                if not line.strip() or line.startswith("#"):
                    continue
                label, _, cells_text = line.partition(":")
                cells = set()
                for item in cells_text.split():
                    column, row = (int(part) for part in item.split(","))
                    if not (0 <= column < columns and 0 <= row < rows):
                        raise ValueError(f"{args.ledger}:{number}: window {item} off the grid")
                    cells.add((column, row))
                if not cells:
                    raise ValueError(f"{args.ledger}:{number}: a line without windows")
                covered |= cells
                for cell in cells:
                    drawn_by.setdefault(cell, []).append(label.strip())
                print(f"{label.strip()}: {len(cells)} windows, from the ledger")
        if not args.folders and not covered:
            raise ValueError("no folders and no ledger to count")
        for folder in args.folders:
            files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
            if not files:
                raise ValueError(f"{folder}: no window*.gds")
            found = [window_cell(path, size, columns, rows) for path in files]
            cells = {(column, row) for column, row, placed in found if placed}
            if len(cells) != sum(1 for *_, placed in found if placed):
                raise ValueError(f"{folder}: {len(files)} windows fall in only {len(cells)} grid cells")
            # A window that could not be placed counts for no grid cell. Two
            # of them in one cell, or one in a cell that a placed window
            # holds, are taken as unplaced rather than as a clash.
            unplaced = [path for path, (*_, placed) in zip(files, found) if not placed]
            if unplaced:
                print(f"{folder}: {len(unplaced)} windows hold too little to be placed and count for none: "
                      f"{' '.join(os.path.basename(path) for path in unplaced)}")
            covered |= cells
            for cell in cells:
                drawn_by.setdefault(cell, []).append(folder)
            print(f"{folder}: {len(cells)} windows placed")
            ledger_lines.append(f"{folder}: " + " ".join(f"{c},{r}" for c, r in sorted(cells)))
        if args.ledger and ledger_lines:
            with open(args.ledger, "a") as ledger:
                for line in ledger_lines:
                    ledger.write(line + "\n")
    except (OSError, RuntimeError, ValueError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    total = columns * rows
    print(f"all draws: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.0f}%)")
    if args.missing:
        print("map, north row first (x drawn, . never drawn):")
        for row in reversed(range(rows)):
            print(f"  {row:3d} " + "".join("x" if (column, row) in covered else "." for column in range(columns)))
        never = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
        print(f"never drawn ({len(never)}, column,row from the south-west corner): "
              + " ".join(f"{column},{row}" for column, row in never))
    if args.contents:
        try:
            masters, lef_vias = read_lefs(args.lef)
            contents = read_def_contents(args.contents, masters, lef_vias, columns, rows)
        except (OSError, ValueError) as error:
            print(f"drc_windows: {error}", file=sys.stderr)
            return 1
        if any(abs(measured - given) > 0.01 for measured, given in zip(contents.size, size)):
            print(f"drc_windows: {args.contents} gives windows of {contents.size[0]:.3f} x {contents.size[1]:.3f} um, "
                  f"not the {size[0]:.3f} x {size[1]:.3f} um of the die given", file=sys.stderr)
            return 1
        print()
        print_contents(contents, covered)
    if args.need:
        needed = []
        for line in open(args.need):
            if line.strip():
                column, row = (int(part) for part in line.split(","))
                needed.append((column, row))
        for cell in needed:
            folders = drawn_by.get(cell)
            print(f"window {cell[0]},{cell[1]}: " + (f"drawn by {', '.join(folders)}" if folders else "unchecked"))
        unchecked = sum(1 for cell in needed if cell not in drawn_by)
        print(f"needed windows: {len(needed) - unchecked} of {len(needed)} drawn, {unchecked} unchecked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
