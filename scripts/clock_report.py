#!/usr/bin/env python3
"""Clock insertion and skew of the top, by clock, corner and group of clock pins."""

import argparse
import math
import re
import sys
from bisect import bisect_left
from collections import defaultdict

# Each report must hold these groups of clk at both corners, or the layout
# lost a part of its tree.
GROUPS = ("register", "slice_port", "slice", "sram")
REQUIRED = [("clk", corner, group) for corner in ("slow", "fast") for group in GROUPS]
REQUIRED += [("ctrl_clk", corner, "register") for corner in ("slow", "fast")]

# Liberty time units that the report can take, in ps
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("arrivals", help="clock_arrivals.rpt of the finish stage")
parser.add_argument("--slice-lib", action="append", default=[], metavar="CORNER=LIB",
                    help="the slice's timing view of a corner, for the insertion delay inside the slice")
parser.add_argument("--slice-clock", default="clk", help="clock pin of the slice")
args = parser.parse_args()


def refuse(message):
    sys.exit(f"clock_report: {message}")


def group_body(text, start, path, what):
    """Text between the brace that ends at start and its closing brace."""
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    refuse(f"{path}: {what} has no closing brace")


def numbers(field, path, what):
    try:
        return [float(value) for value in field.replace("\\", "").split(",")]
    except ValueError:
        refuse(f"{path}: {what} holds a value that is not a number: {field!r}")


def insertion_tables(path, pin):
    """Rising min and max clock tree path of a block's clock pin, in ps: (slews, early values, late values)."""
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        refuse(f"no timing view: {error}")
    unit = re.search(r'time_unit\s*:\s*"?([^";\s]+)"?\s*;', text)
    if not unit or unit.group(1) not in TIME_UNITS:
        refuse(f"{path}: time unit {unit.group(1) if unit else 'missing'}, expected one of {', '.join(TIME_UNITS)}")
    scale = TIME_UNITS[unit.group(1)]

    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{', text):
        body = group_body(text, match.end(), path, f"template {match.group(1)}")
        variable = re.search(r'variable_1\s*:\s*(\w+)\s*;', body)
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
        templates[match.group(1)] = (variable.group(1) if variable else None,
                                     numbers(index.group(1), path, f"template {match.group(1)}") if index else None,
                                     "variable_2" in body)

    start = re.search(r'\bpin\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        refuse(f"{path} has no pin {pin}")
    pin_body = group_body(text, start.end(), path, f"pin {pin}")

    tables = {}
    for match in re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin_body):
        body = group_body(pin_body, match.end(), path, f"a timing group of pin {pin}")
        kind = re.search(r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;', body)
        if not kind:
            continue
        kind = kind.group(1)
        if kind in tables:
            refuse(f"{path}: pin {pin} gives more than one {kind} clock tree path")
        rise = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{', body)
        if not rise:
            refuse(f"{path}: the {kind} clock tree path of pin {pin} has no cell_rise table")
        table = group_body(body, rise.end(), path, f"the {kind} clock tree path of pin {pin}")
        rows = re.findall(r'values\s*\(([^)]*)\)', table)
        if len(rows) != 1 or rows[0].count('"') != 2:
            refuse(f"{path}: the {kind} clock tree path of pin {pin} is not a table of one row")
        values = [value * scale for value in numbers(rows[0].strip().strip('"'), path, f"the {kind} clock tree path")]
        template = rise.group(1)
        if template == "scalar":
            if len(values) != 1:
                refuse(f"{path}: the scalar {kind} clock tree path of pin {pin} holds {len(values)} values")
            slews, values = [0.0], values
        else:
            if template not in templates:
                refuse(f"{path}: the {kind} clock tree path of pin {pin} names an unknown template {template}")
            variable, slews, two_dimensional = templates[template]
            own_index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', table)
            if own_index:
                slews = numbers(own_index.group(1), path, f"the {kind} clock tree path's index")
            if variable != "input_net_transition" or two_dimensional or slews is None:
                refuse(f"{path}: the {kind} clock tree path of pin {pin} is not indexed by input slew alone")
            slews = [slew * scale for slew in slews]
            if len(slews) != len(values) or any(b <= a for a, b in zip(slews, slews[1:])):
                refuse(f"{path}: the {kind} clock tree path of pin {pin} has {len(values)} values "
                       f"for {len(slews)} slews, or slews out of order")
        tables[kind] = (slews, values)
    if set(tables) != {"min", "max"}:
        refuse(f"{path} gives no min and max clock tree path at {pin}")
    return tables["min"], tables["max"]


def lookup(table, slew):
    """Linear interpolation in a one-dimensional table, held at its ends."""
    slews, values = table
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
    if not corner or not path:
        refuse(f"--slice-lib {entry!r} is not CORNER=LIB")
    views[corner] = insertion_tables(path, args.slice_clock)

try:
    with open(args.arrivals) as report:
        lines = report.read().splitlines()
except OSError as error:
    refuse(f"no report: {error}")

# clock corner group pin early_ps late_ps slew_ps. A slice's clock pin
# stands for the slice's registers, so it takes the insertion delay of its
# view at its slew, the min path early and the max path late.
groups = defaultdict(list)
seen = set()
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    where = f"{args.arrivals}:{number}"
    fields = line.split()
    if len(fields) != 7:
        refuse(f"{where}: expected seven fields, found {len(fields)}")
    clock, corner, group, pin = fields[:4]
    try:
        early, late, slew = (float(field) for field in fields[4:])
    except ValueError:
        refuse(f"{where}: early, late and slew must be numbers: {' '.join(fields[4:])}")
    if not all(math.isfinite(value) for value in (early, late, slew)) or slew < 0:
        refuse(f"{where}: early, late and slew must be finite and the slew not negative")
    if group not in GROUPS:
        refuse(f"{where}: unknown group {group}")
    if early > late:
        refuse(f"{where}: early arrival {early} after the late one {late}")
    if (clock, corner, pin) in seen:
        refuse(f"{where}: {pin} of {clock} at {corner} appears twice")
    seen.add((clock, corner, pin))
    if group == "slice":
        if corner not in views:
            refuse(f"no timing view of the slice for corner {corner}")
        early_table, late_table = views[corner]
        early += lookup(early_table, slew)
        late += lookup(late_table, slew)
    groups[(clock, corner, group)].append((pin, early, late))

missing = [" ".join(key) for key in REQUIRED if key not in groups]
if missing:
    refuse(f"{args.arrivals} has no clock pins for: {', '.join(missing)}")

# Insertion is the mean of early and late arrival at each pin, as sign-off
# takes it, and its mean, least and greatest value over a group are given.
# Skew is the spread of the late arrivals over the group.
print(f"{'clock':9s} {'corner':6s} {'group':11s} {'pins':>5s} {'mean_ps':>8s} {'min_ps':>8s} {'max_ps':>8s} "
      f"{'late_min':>8s} {'late_max':>8s} {'skew_ps':>8s}")
means = {}
for key in sorted(groups):
    pins = groups[key]
    mids = [(early + late) / 2 for _, early, late in pins]
    lates = [late for _, _, late in pins]
    mean = sum(mids) / len(mids)
    means[key] = mean
    clock, corner, group = key
    print(f"{clock:9s} {corner:6s} {group:11s} {len(pins):5d} {mean:8.1f} {min(mids):8.1f} {max(mids):8.1f} "
          f"{min(lates):8.1f} {max(lates):8.1f} {max(lates) - min(lates):8.1f}")

# The slices' registers against the top's registers that talk to them, and
# the control domain against the core, by mean insertion
print()
for corner in ("slow", "fast"):
    slice_gap = means[("clk", corner, "slice")] - means[("clk", corner, "slice_port")]
    control_gap = means[("ctrl_clk", corner, "register")] - means[("clk", corner, "register")]
    print(f"{corner}: slice registers minus their top port registers {slice_gap:+.1f} ps, "
          f"ctrl_clk registers minus clk registers {control_gap:+.1f} ps")
