#!/usr/bin/env python3
"""Clock insertion and skew of the top, by clock, corner and group of clock pins."""

import argparse
import re
import sys
from bisect import bisect_left
from collections import defaultdict

# Each report must hold these groups of clk at both corners, or the layout
# lost a part of its tree.
REQUIRED = [("clk", corner, group) for corner in ("slow", "fast") for group in ("register", "slice_port", "slice", "sram")]
REQUIRED += [("ctrl_clk", corner, "register") for corner in ("slow", "fast")]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("arrivals", help="clock_arrivals.rpt of the finish stage")
parser.add_argument("--slice-lib", action="append", default=[], metavar="CORNER=LIB",
                    help="the slice's timing view of a corner, for the insertion delay inside the slice")
parser.add_argument("--slice-clock", default="clk", help="clock pin of the slice")
args = parser.parse_args()


def insertion_tables(path, pin):
    """Rising min and max clock tree path of a block's clock pin: (slews, early values, late values)."""
    with open(path) as liberty:
        text = liberty.read()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]*)"\)', text)}
    start = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(pin), text)
    if not start:
        sys.exit(f"clock_report: {path} has no pin {pin}")
    tables = {}
    for kind, template, values in re.findall(
            r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)',
            text[start.end():]):
        tables.setdefault(kind, (templates[template], [float(value) for value in values.split(",")]))
    if set(tables) != {"min", "max"}:
        sys.exit(f"clock_report: {path} gives no min and max clock tree path at {pin}")
    return tables["min"][0], tables["min"][1], tables["max"][1]


def lookup(slews, values, slew):
    """Linear interpolation in a one-dimensional table, held at its ends."""
    if slew <= slews[0]:
        return values[0]
    if slew >= slews[-1]:
        return values[-1]
    upper = bisect_left(slews, slew)
    share = (slew - slews[upper - 1]) / (slews[upper] - slews[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


views = {}
for entry in args.slice_lib:
    corner, _, path = entry.partition("=")
    views[corner] = insertion_tables(path, args.slice_clock)

try:
    with open(args.arrivals) as report:
        lines = report.read().splitlines()
except OSError as error:
    sys.exit(f"clock_report: no report: {error}")

# clock corner group pin early_ps late_ps slew_ps. A slice's clock pin
# stands for the slice's registers, so it takes the insertion delay of its
# view at its slew.
groups = defaultdict(list)
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 7:
        sys.exit(f"clock_report: {args.arrivals}:{number}: expected seven fields, found {len(fields)}")
    clock, corner, group, pin = fields[:4]
    early, late, slew = (float(field) for field in fields[4:])
    if group == "slice":
        if corner not in views:
            sys.exit(f"clock_report: no timing view of the slice for corner {corner}")
        slews, early_values, late_values = views[corner]
        early += lookup(slews, early_values, slew)
        late += lookup(slews, late_values, slew)
    groups[(clock, corner, group)].append((pin, early, late))

missing = [" ".join(key) for key in REQUIRED if key not in groups]
if missing:
    sys.exit(f"clock_report: {args.arrivals} has no clock pins for: {', '.join(missing)}")

# Insertion is the mean of early and late arrival at each pin, as sign-off
# takes it, and skew the spread of the late arrivals over a group.
print(f"{'clock':9s} {'corner':6s} {'group':11s} {'pins':>5s} {'mean_ps':>8s} {'min_ps':>8s} {'max_ps':>8s} {'skew_ps':>8s}")
means = {}
for key in sorted(groups):
    pins = groups[key]
    mids = [(early + late) / 2 for _, early, late in pins]
    lates = [late for _, _, late in pins]
    mean = sum(mids) / len(mids)
    means[key] = mean
    clock, corner, group = key
    print(f"{clock:9s} {corner:6s} {group:11s} {len(pins):5d} {mean:8.1f} {min(lates):8.1f} {max(lates):8.1f} "
          f"{max(lates) - min(lates):8.1f}")

# The slices' registers against the top's registers that talk to them, and
# the control domain against the core
print()
for corner in ("slow", "fast"):
    slice_gap = means[("clk", corner, "slice")] - means[("clk", corner, "slice_port")]
    control_gap = means[("ctrl_clk", corner, "register")] - means[("clk", corner, "register")]
    print(f"{corner}: slice registers minus their top port registers {slice_gap:+.1f} ps, "
          f"ctrl_clk registers minus clk registers {control_gap:+.1f} ps")
