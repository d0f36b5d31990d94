#!/usr/bin/env python3
"""Windows of a die that sampled DRC runs have drawn: each run folder's
window*.gds stands for one window of the die's grid of square windows, found
from the centre of its clipped metal, and the union over all folders is
counted. With --ledger, the windows of each folder counted are appended to a
ledger file, and the windows of earlier lines count too, so that a draw's
folder can be cleared once it has been counted."""

import argparse
import glob
import math
import os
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
