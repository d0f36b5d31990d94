#!/usr/bin/env python3
"""Windows of the die that the ECO touched: those that hold a cell that the
final DEF adds or a wire of a net that it reroutes, against the start DEF.
The die is cut into windows as scripts/drc_windows.py cuts it. Prints one
line a window (column,row and what lies there) and writes the list to --out.
"""

import argparse
import math
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    units, die, cells, nets = 1000, None, {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    die = (points[0], points[-1])
                elif text.startswith("COMPONENTS "):
                    section = "cells"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END "):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if not joined.startswith("- "):
                continue
            name = joined.split()[1]
            if section == "cells":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", joined)
                cells[name] = (joined.split()[2], (int(match.group(1)), int(match.group(2)))) if match else None
            else:
                at = joined.find("+ ROUTED")
                nets[name] = (joined[:at] if at >= 0 else joined, joined[at:] if at >= 0 else "")
    return units, die, cells, nets


def wire_points(route):
    """The corner points of each routed segment, with '*' taken from the point before."""
    segments = []
    for part in re.split(r"\bNEW\b|\+ ROUTED", route):
        points, last = [], None
        for x, y in POINT.findall(part):
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
            last = (x, y)
            points.append((int(x), int(y)))
        if points:
            segments.append(points)
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, start_cells, start_nets = read_def(args.start)
    _, _, final_cells, final_nets = read_def(args.final)
    if die is None:
        print(f"eco_windows: {args.start} has no DIEAREA", file=sys.stderr)
        return 1
    width = (die[1][0] - die[0][0]) / units
    height = (die[1][1] - die[0][1]) / units
    columns = math.ceil(width / args.window)
    rows = math.ceil(height / args.window)
    size = (width / columns, height / rows)

    def window(x, y):
        column = min(max(int((x / units) // size[0]), 0), columns - 1)
        row = min(max(int((y / units) // size[1]), 0), rows - 1)
        return column, row

    touched = {}

    def mark(x, y, what):
        touched.setdefault(window(x, y), set()).add(what)

    for name, entry in final_cells.items():
        if name not in start_cells and entry is not None:
            mark(*entry[1], f"cell {name}")

    rerouted = [name for name in final_nets if name not in start_nets or start_nets[name][1] != final_nets[name][1]]
    removed = [name for name in start_nets if name not in final_nets]
    for name, source in [(n, final_nets) for n in rerouted] + [(n, start_nets) for n in removed]:
        for points in wire_points(source[name][1]):
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / (units * min(size) / 2)))
                for step in range(steps + 1):
                    mark(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps, f"net {name}")

    with open(args.out, "w") as handle:
        for column, row in sorted(touched):
            handle.write(f"{column},{row}\n")
    for (column, row), what in sorted(touched.items()):
        listed = sorted(what)
        more = f" and {len(listed) - 3} more" if len(listed) > 3 else ""
        print(f"window {column},{row}: {', '.join(listed[:3])}{more}")
    print(f"eco windows: {len(touched)} of {columns * rows}, {len(rerouted) + len(removed)} nets rerouted or removed, "
          f"{sum(1 for n in final_cells if n not in start_cells)} cells added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
