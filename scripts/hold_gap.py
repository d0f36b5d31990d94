#!/usr/bin/env python3
"""The gap between the flow's hold figures and the sign-off's, at each corner
given (FF, SS) in functional and in shift mode: for every end that the
sign-off's hold reports list, its slack there against the flow's slack at the
same end, from the per-end lines that scripts/class_skew.tcl writes for that
corner on the finished layout's own extraction (the flow's view). A positive
gap is the flow reading an end better than the sign-off does.

It stops on a missing report, a path that it cannot read, a file of ends
whose lines are not of the corner it is given for, or an end that the flow's
lines do not hold.
"""

import argparse
import re
import sys

MODES = ("func", "shift")

# The sign-off's corner folders and class_skew.tcl's corner names
FLOW_CORNERS = {"FF": "fast", "SS": "slow"}


def flow_slacks(path, corner):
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
        if scene not in (corner, f"{mode}_{corner}") or mode not in MODES:
            sys.exit(f"hold_gap: {path}:{number}: scene {scene} in mode {mode} is not of the {corner} corner")
        try:
            value = float(slack)
        except ValueError:
            sys.exit(f"hold_gap: {path}:{number}: slack {slack} is not a number")
        key = (mode, end)
        slacks[key] = min(slacks.get(key, float("inf")), value)
    for mode in MODES:
        if not any(key[0] == mode for key in slacks):
            sys.exit(f"hold_gap: {path} holds no {mode} ends at the {corner} corner")
    return slacks


def signoff_paths(path):
    """(start, end pin, slack in ps) of every path in a sign-off hold report"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"hold_gap: cannot read {path}: {error}")
    paths = []
    for number, block in enumerate(text.split("Startpoint:")[1:], 1):
        start = block.split()[0] if block.split() else ""
        arrival = block.find("data arrival time")
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        pins = re.findall(r"[\^v] (\S+) \(", block[:arrival]) if arrival >= 0 else []
        if not start or not pins or not slack:
            sys.exit(f"hold_gap: {path}: path {number} has no start, end pin or slack that can be read")
        paths.append((start, pins[-1], float(slack.group(1)) * 1000.0))
    if not paths:
        sys.exit(f"hold_gap: {path} lists no paths")
    return paths


def corner_flow(text):
    corner, _, path = text.partition("=")
    if corner not in FLOW_CORNERS or not path:
        raise argparse.ArgumentTypeError(f"{text}: CORNER=FILE expected, CORNER one of {', '.join(FLOW_CORNERS)}")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--flow", required=True, action="append", type=corner_flow, metavar="CORNER=FILE",
                        help="scripts/class_skew.tcl's lines at that corner (FF=..._fast.txt, SS=..._slow.txt)")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Every input is read before anything is printed, so that a refusal
    # leaves no partial table behind.
    flows = dict(args.flow)
    if len(flows) != len(args.flow):
        sys.exit("hold_gap: a corner is given twice")
    measured = []
    for corner, path in flows.items():
        flow = flow_slacks(path, FLOW_CORNERS[corner])
        for mode in MODES:
            paths = signoff_paths(f"{args.timing}/{mode}/{corner}/hold.rpt")
            ends = []
            for start, end, slack in sorted(paths, key=lambda item: item[2]):
                if any(end == seen for _, seen, *_ in ends):
                    continue
                if (mode, end) not in flow:
                    sys.exit(f"hold_gap: the flow's {corner} lines hold no {mode} end {end}")
                ends.append((start, end, slack, flow[(mode, end)]))
            worst_flow = min(slack for (line_mode, _), slack in flow.items() if line_mode == mode)
            measured.append((corner, mode, ends, worst_flow))

    print(f"Hold, the flow against the sign-off{': ' + args.title if args.title else ''} (ps)")
    for corner, mode, ends, worst_flow in measured:
        print(f"\n{corner} {mode}: sign-off worst {ends[0][2]:+.1f}, flow worst {worst_flow:+.1f}; "
              f"ends that the sign-off lists:")
        for start, end, slack, flow_slack in ends:
            print(f"  {start} to {end}: sign-off {slack:+.1f}, flow {flow_slack:+.1f}, gap {flow_slack - slack:+.1f}")

    print(f"\n{'corner':<7}{'mode':<7}{'sign-off worst':>15}{'flow worst':>12}{'ends':>6}{'largest gap':>13}  at end")
    for corner, mode, ends, worst_flow in measured:
        gap, end = max((flow_slack - slack, end) for _, end, slack, flow_slack in ends)
        print(f"{corner:<7}{mode:<7}{ends[0][2]:>+15.1f}{worst_flow:>+12.1f}{len(ends):>6}{gap:>+13.1f}  {end}")
    for corner in flows:
        gap = max(flow_slack - slack for row in measured if row[0] == corner for *_, slack, flow_slack in row[2])
        print(f"largest gap {corner}: {gap:+.1f}")
    corner, mode, ends, _ = min(measured, key=lambda row: row[2][0][2])
    start, end, slack, _ = ends[0]
    print(f"worst sign-off hold: {slack:+.1f} at {corner} in {mode}, {start} to {end}")


if __name__ == "__main__":
    main()
