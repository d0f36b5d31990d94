#!/usr/bin/env python3
"""Check a hand-off stream: every structure drawn once, one top structure of
the expected name, and the expected count of each named block; then copy it."""

import argparse
import collections
import shutil
import struct
import sys

BGNSTR = 0x05
STRNAME = 0x06
SNAME = 0x12
SREF = 0x0A
AREF = 0x0B
ENDLIB = 0x04


def read_structures(path):
    """Names of the structures in stream order, and the references to each."""
    names = []
    references = collections.Counter()
    in_reference = False
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at + 4 <= len(data):
        length, record = struct.unpack(">HB", data[at:at + 3])
        if length < 4:
            raise ValueError(f"record of length {length} at byte {at}")
        body = data[at + 4:at + length]
        if record == STRNAME:
            names.append(body.rstrip(b"\0").decode("ascii"))
        elif record in (SREF, AREF):
            in_reference = True
        elif record == SNAME and in_reference:
            references[body.rstrip(b"\0").decode("ascii")] += 1
            in_reference = False
        elif record == ENDLIB:
            break
        at += length
    return names, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=COUNT",
                        help="a structure that the top must place COUNT times")
    parser.add_argument("gds")
    parser.add_argument("copy")
    args = parser.parse_args()

    names, references = read_structures(args.gds)
    misses = []
    counts = collections.Counter(names)
    drawn_twice = sorted(name for name, count in counts.items() if count > 1)
    if drawn_twice:
        misses.append(f"{len(drawn_twice)} structures drawn more than once, such as {drawn_twice[:5]}")
    renamed = sorted(name for name in counts if "$" in name)
    if renamed:
        misses.append(f"{len(renamed)} structures renamed on a merge, such as {renamed[:5]}")
    tops = sorted(name for name in counts if name not in references)
    if tops != [args.top]:
        misses.append(f"top structures {tops[:5]}, expected [{args.top}]")
    for entry in args.block:
        name, count = entry.split("=")
        if counts[name] != 1 or references[name] != int(count):
            misses.append(f"{name} drawn {counts[name]} times and placed {references[name]} times, "
                          f"expected once and {count} times")

    print(f"{args.gds}: {len(names)} structures, {len(counts)} names, top {', '.join(tops)}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print("gds check: FAIL")
        return 1
    shutil.copyfile(args.gds, args.copy)
    print(f"gds check: PASS, copied to {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
