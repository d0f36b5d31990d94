#!/usr/bin/env python3
"""Lists the setup endpoints of a sign-off run's timing table (sta.tsv of a
mode and corner) whose slack is under a threshold, grouped by the register
buses at both ends: one row a group, with its count and worst slack.

Bit indices and generate indices become [*], so that the 512 bits of one
register count as one group. Ports keep their names."""
import argparse
import collections
import re
import sys


def bus(name):
    name = re.sub(r"\$_[A-Z0-9_]+_?(/[A-Z]+)?$", "", name)   # synthesis register suffix and pin
    name = re.sub(r"/[A-Za-z0-9]+$", "", name)                # a cell's pin
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="sta.tsv files, each as LABEL=PATH")
    parser.add_argument("--under", type=float, required=True, help="threshold in ns")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="ns subtracted from every slack before the threshold, such as 0.056 for the period's cut")
    parser.add_argument("--rst", action="store_true", help="write an RST list table")
    args = parser.parse_args()

    rows = []
    for item in args.tables:
        label, _, path = item.partition("=")
        found = 0
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"slack_list: {error}")
        with handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    sys.exit(f"slack_list: {path}: a slack row of {len(fields)} fields: {line.strip()}")
                found += 1
                if fields[1] != "max":
                    continue
                slack = float(fields[4]) - args.shift
                if slack < args.under:
                    rows.append((label, bus(fields[6]), bus(fields[5]), slack))
        if not found:
            sys.exit(f"slack_list: {path} has no slack rows")

    groups = collections.defaultdict(list)
    for label, start, end, slack in rows:
        groups[(label, start, end)].append(slack)
    ordered = sorted(groups.items(), key=lambda item: min(item[1]))
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - level\n     - from\n     - to\n     - ends\n     - worst (ps)")
        for (label, start, end), slacks in ordered:
            print(f"   * - {label}\n     - ``{start}``\n     - ``{end}``\n     - {len(slacks)}\n     - {min(slacks) * 1000:+.1f}")
    else:
        for (label, start, end), slacks in ordered:
            print(f"{label}\t{start}\t{end}\t{len(slacks)}\t{min(slacks) * 1000:+.1f}")
    print(f"{len(rows)} ends in {len(groups)} groups under {args.under * 1000:g} ps", file=sys.stderr)


if __name__ == "__main__":
    main()
