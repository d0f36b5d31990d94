#!/usr/bin/env python3
"""Clock skew of the top's hold paths by class, from the per-end lines that
scripts/class_skew.tcl writes for each corner.

For each class of hold path (the control-to-core crossings, the writes into
the staging and queue SRAMs, the entry queue's and the write master's own
registers, the prim_ inputs, the rest) and each scene (corner and mode) it
gives the ends, the launching and capturing clock latencies, the skew
(capture less launch), the worst slack, the worst slack without the hold
buffers' delay, and the hold buffers on the paths; then the ends that each
pair of launching and capturing register groups holds. A path is the worst
from one launching instance to one end; the Tcl part lists up to four an end.
A hold buffer on paths of several classes counts in each of them.

It stops on a missing file, a line it cannot read, or a file without ends.
"""

import argparse
import collections
import re
import statistics
import sys

CLASSES = [
    ("crossing", "ctrl_clk to clk crossings"),
    ("reverse", "clk to ctrl_clk crossings"),
    ("staging", "writes into the staging SRAMs"),
    ("queue_sram", "writes into the queue SRAMs"),
    ("queue", "inside the entry queue"),
    ("master", "inside the write master"),
    ("prim", "prim_ inputs"),
    ("rest", "the rest"),
]
LABELS = dict(CLASSES)
SCENES = ["fast func", "slow func", "fast shift", "slow shift"]
FIELDS = 11


def instance(pin):
    """The instance of a pin, or the port itself"""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def group(pin):
    """A register group: the instance with its bit and array indices folded"""
    name = instance(pin)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return name


def classify(start, end, control):
    start_unit, end_unit = instance(start), instance(end)
    if start_unit in control and end_unit not in control and "/" in end:
        return "crossing"
    if end_unit in control and start_unit not in control and "/" in start:
        return "reverse"
    if re.match(r"u_staging\d\.u_macro/", end):
        return "staging"
    if re.match(r"u_entry_queue\.u_queue\d\.u_macro/", end):
        return "queue_sram"
    if start.startswith("u_entry_queue.") and end.startswith("u_entry_queue."):
        return "queue"
    if start.startswith("u_axi_write_master.") and end.startswith("u_axi_write_master."):
        return "master"
    if start.startswith("prim_"):
        return "prim"
    return "rest"


def read_lines(paths):
    worst = {}
    for path in paths:
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"class_skew: cannot read {path}: {error}")
        count = 0
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != FIELDS:
                sys.exit(f"class_skew: {path}:{number}: {len(fields)} fields, {FIELDS} expected: {line}")
            scene, mode, slack, start, end, start_clock, end_clock, launch, capture, delay, buffers = fields
            try:
                row = {
                    "scene": f"{scene.replace('shift_', '')} {mode}", "slack": float(slack), "start": start, "end": end,
                    "start_clock": start_clock, "end_clock": end_clock,
                    "launch": None if launch == "-" else float(launch),
                    "capture": None if capture == "-" else float(capture),
                    "buffers": [] if buffers == "-" else buffers.split(","), "delay": float(delay),
                }
            except ValueError:
                sys.exit(f"class_skew: {path}:{number}: a figure that is no number: {line}")
            if row["scene"] not in SCENES:
                sys.exit(f"class_skew: {path}:{number}: unknown scene {row['scene']}")
            key = (row["scene"], end, instance(start))
            if key not in worst or worst[key]["slack"] > row["slack"]:
                worst[key] = row
            count += 1
        if count == 0:
            sys.exit(f"class_skew: {path} holds no ends")
    return list(worst.values())


def span(values):
    if not values:
        return "-"
    return f"{statistics.mean(values):.1f} ({min(values):.1f} to {max(values):.1f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ends", nargs="+", help="files of scripts/class_skew.tcl")
    parser.add_argument("--title", default="", help="the run or layout measured")
    parser.add_argument("--pairs", type=int, default=6, help="register-group pairs listed a class")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair, in ps")
    args = parser.parse_args()

    rows = read_lines(args.ends)
    scenes = [scene for scene in SCENES if any(row["scene"] == scene for row in rows)]
    # The control domain: registers that launch or capture on ctrl_clk in functional mode
    control = set()
    for row in rows:
        if row["scene"].endswith("func"):
            if row["start_clock"] == "ctrl_clk":
                control.add(instance(row["start"]))
            if row["end_clock"] == "ctrl_clk":
                control.add(instance(row["end"]))
    if not control:
        sys.exit("class_skew: no functional-mode end with ctrl_clk: the files hold no functional mode")

    table = collections.defaultdict(list)
    for row in rows:
        row["class"] = classify(row["start"], row["end"], control)
        table[(row["class"], row["scene"])].append(row)

    print(f"Clock skew of hold paths by class{': ' + args.title if args.title else ''}")
    print("latencies and skew in ps (mean, least to largest); skew is capture less launch;")
    print("'without' is the worst slack less the hold buffers' delay on the path; 'padded' counts ends\nwith a hold buffer on a listed path, 'buffers' the distinct hold buffers on them, 'under'\nends under the repair's margin")
    for key, label in CLASSES:
        print()
        print(f"{label}")
        print(f"  {'scene':<11} {'ends':>6} {'under':>6} {'padded':>6} {'buffers':>7} {'worst':>7} {'without':>8}  "
              f"{'launch latency':<26} {'capture latency':<26} skew")
        for scene in scenes:
            ends = table.get((key, scene), [])
            if not ends:
                print(f"  {scene:<11} {0:>6}")
                continue
            padded = {row["end"] for row in ends if row["buffers"]}
            buffers = {name for row in ends for name in row["buffers"]}
            skews = [row["capture"] - row["launch"] for row in ends
                     if row["capture"] is not None and row["launch"] is not None]
            under = {row["end"] for row in ends if row["slack"] < args.margin}
            print(f"  {scene:<11} {len({row['end'] for row in ends}):>6} {len(under):>6} {len(padded):>6} {len(buffers):>7} "
                  f"{min(row['slack'] for row in ends):>7.1f} "
                  f"{min(row['slack'] - row['delay'] for row in ends):>8.1f}  "
                  f"{span([row['launch'] for row in ends if row['launch'] is not None]):<26} "
                  f"{span([row['capture'] for row in ends if row['capture'] is not None]):<26} {span(skews)}")
        # Pairs of register groups, by the ends that they hold, at the fast
        # corner in functional mode
        pairs = collections.defaultdict(list)
        for row in table.get((key, "fast func"), []):
            pairs[(group(row["start"]), group(row["end"]))].append(row)
        def buffer_count(rows):
            return len({name for row in rows for name in row["buffers"]})
        ranked = sorted(pairs.items(), key=lambda item: (-buffer_count(item[1]), -len(item[1]), item[0]))
        if ranked:
            print(f"  register groups at fast func, by hold buffers: ends, padded ends, buffers, worst slack, skew")
        for (start, end), ends in ranked[:args.pairs]:
            skews = [row["capture"] - row["launch"] for row in ends
                     if row["capture"] is not None and row["launch"] is not None]
            print(f"    {start} -> {end}: {len(ends)}, {sum(1 for r in ends if r['buffers'])}, "
                  f"{buffer_count(ends)}, {min(r['slack'] for r in ends):.1f}, {span(skews)}")
        if len(ranked) > args.pairs:
            rest = [row for _, ends in ranked[args.pairs:] for row in ends]
            print(f"    {len(ranked) - args.pairs} other pairs: {len(rest)}, "
                  f"{sum(1 for r in rest if r['buffers'])}, {buffer_count(rest)}")


if __name__ == "__main__":
    main()
