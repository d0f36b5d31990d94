#!/usr/bin/env python3
"""Placed cells of a DEF by the step of the flow that made them."""

import argparse
import re
import sys

# Classes in table order. The first rule that matches a cell wins: masters
# first, then the instance names that the flow's steps give their cells.
CLASSES = [
    ("fill", "fill and decap", r"master:(FILLER|DECAP)"),
    ("tap", "taps", r"master:TAPCELL"),
    ("macro", "macros and blocks", None),
    ("tie", "ties", r"master:TIE(HI|LO)"),
    ("hold", "hold buffers", r"name:hold\d+$"),
    ("repeater", "repeaters and repair buffers",
     r"name:(rebuffer|load_slew|max_length|max_cap|split|wire|buffer)\d+$"),
    ("rebuilt", "logic rebuilt by repair", r"name:(remap|clone)\d+$"),
    ("port", "port buffers", r"name:(input|output)\d+$"),
    ("clock", "clock tree", r"name:(clkbuf|clkload|clkinv|cts)_"),
    ("lockup", "scan lockups", r"master:(DLL|DHL)"),
    ("flop", "flops, scan flops included", r"master:(SDF|DFF|ASYNC)"),
    ("gate", "clock gates", r"master:ICG"),
    ("logic", "logic from synthesis", r""),
]

# Cells of the kit carry this in their master's name; anything else is a
# macro or a hardened block.
KIT_CELL = "_ASAP7_"

# Classes that the cell count leaves out, as the layout's cell count does
EXCLUDED = {"fill", "tap", "macro"}


def components(path):
    """Yields (instance, master) for each component of a DEF."""
    inside = False
    found = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
                found = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if inside and stripped.startswith("- "):
                fields = stripped.split()
                yield fields[1].replace("\\", ""), fields[2]
    if not found:
        raise ValueError(f"{path}: no COMPONENTS section")


def classify(instance, master):
    if KIT_CELL not in master and not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "macro"
    leaf = re.split(r"[./]", instance)[-1]
    for key, _, rule in CLASSES:
        if rule is None:
            continue
        kind, _, pattern = rule.partition(":")
        subject = master if kind == "master" else leaf
        if re.match(pattern, subject):
            return key
    return "logic"


def census(path):
    counts = {key: 0 for key, _, _ in CLASSES}
    for instance, master in components(path):
        counts[classify(instance, master)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEF files, one column each")
    parser.add_argument("--names", nargs="*", help="column headings, one a DEF")
    args = parser.parse_args()
    names = args.names or args.defs
    if len(names) != len(args.defs):
        parser.error("give one heading for each DEF")

    try:
        tables = [census(path) for path in args.defs]
    except (OSError, ValueError) as error:
        print(f"cell_census: {error}", file=sys.stderr)
        return 1

    total_label = "cells, fill taps and macros left out"
    width = max(len(label) for _, label, _ in CLASSES + [(None, total_label, None)]) + 2
    columns = [max(len(name), 14) for name in names]
    print("".ljust(width) + "".join(name.rjust(column + 2) for name, column in zip(names, columns)))
    totals = [sum(count for key, count in table.items() if key not in EXCLUDED) for table in tables]
    for key, label, _ in CLASSES:
        cells = []
        for table, total, column in zip(tables, totals, columns):
            count = table[key]
            share = "" if key in EXCLUDED else f" {100.0 * count / max(total, 1):5.1f}%"
            cells.append(f"{count}{share}".rjust(column + 2))
        print(label.ljust(width) + "".join(cells))
    print(total_label.ljust(width)
          + "".join(str(total).rjust(column + 2) for total, column in zip(totals, columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
