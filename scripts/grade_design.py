#!/usr/bin/env python3
"""Writes a grade's design file from the 1.125 GHz one, changing only the
clock periods (period_ns and target_ns of each named clock). Every clock of
the design must be named, so that no clock keeps the other grade's period."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock port and its period in ns, once for each clock")
    args = parser.parse_args()

    periods = {}
    for item in args.period:
        port, _, value = item.partition("=")
        periods[port] = float(value)

    with open(args.source) as handle:
        design = json.load(handle)
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(ports) != sorted(periods):
        sys.exit(f"grade_design: the design's clocks are {ports}, the periods given are for {sorted(periods)}")
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
