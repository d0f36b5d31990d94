#!/usr/bin/env python3
"""The gap between the flow's hold figures and the sign-off's, at FF in
functional and in shift mode: for every end that the sign-off's hold reports
list, its slack there against the flow's slack at the same end, from the
per-end lines of scripts/class_skew.tcl on the finished layout's own
extraction (the flow's view). A positive gap is the flow reading an end
better than the sign-off does.

It stops on a missing report, a path that it cannot read, or an end that
the flow's lines do not hold.
"""

import argparse
import re
import sys

MODES = ("func", "shift")


def flow_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_gap: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 11:
            sys.exit(f"hold_gap: {path}:{number}: {len(fields)} fields, 11 expected")
        scene, mode, slack, end = fields[0], fields[1], fields[2], fields[4]
        if not scene.endswith("fast"):
            continue
        key = (mode, end)
        slacks[key] = min(slacks.get(key, float("inf")), float(slack))
    if not slacks:
        sys.exit(f"hold_gap: {path} holds no ends at the fast corner")
    return slacks


def signoff_paths(path):
    """(end pin, slack in ps) of every path in a sign-off hold report"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"hold_gap: cannot read {path}: {error}")
    paths = []
    for number, block in enumerate(text.split("Startpoint:")[1:], 1):
        arrival = block.find("data arrival time")
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        pins = re.findall(r"[\^v] (\S+) \(", block[:arrival]) if arrival >= 0 else []
        if not pins or not slack:
            sys.exit(f"hold_gap: {path}: path {number} has no end pin or slack that can be read")
        paths.append((pins[-1], float(slack.group(1)) * 1000.0))
    if not paths:
        sys.exit(f"hold_gap: {path} lists no paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--flow", required=True, help="scripts/class_skew.tcl's lines at the fast corner")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    print(f"Hold at FF, the flow against the sign-off{': ' + args.title if args.title else ''} (ps)")
    largest = None
    for mode in MODES:
        paths = signoff_paths(f"{args.timing}/{mode}/FF/hold.rpt")
        worst_flow = min(slack for (scene_mode, _), slack in flow.items() if scene_mode == mode)
        print(f"{mode}: sign-off worst {min(s for _, s in paths):.1f}, flow worst {worst_flow:.1f}; "
              f"ends that the sign-off lists:")
        seen = set()
        for end, slack in sorted(paths, key=lambda item: item[1]):
            if end in seen:
                continue
            seen.add(end)
            if (mode, end) not in flow:
                sys.exit(f"hold_gap: the flow's lines hold no {mode} end {end}")
            gap = flow[(mode, end)] - slack
            largest = gap if largest is None else max(largest, gap)
            print(f"  {end}: sign-off {slack:.1f}, flow {flow[(mode, end)]:.1f}, gap {gap:+.1f}")
    print(f"largest gap: {largest:+.1f}")


if __name__ == "__main__":
    main()
