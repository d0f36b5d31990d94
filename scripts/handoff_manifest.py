#!/usr/bin/env python3
"""Manifest of the hand-off views: each file with its size and checksum, the
commit and tree it was built from, the layout files and the sign-off run
that judged them, and which figures are estimates."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS, 0.63 V, 100 C", "typical": "TT, 0.70 V, 25 C", "fast": "FF, 0.77 V, 0 C"}

KINDS = [
    (r"\.gds$", "layout stream"),
    (r"\.lef$", "abstract"),
    (r"_physical\.v$", "netlist with taps and fill"),
    (r"\.v$", "netlist without physical-only cells"),
    (r"_(func|shift)_(slow|typical|fast)\.sdc$", "constraints"),
    (r"_(slow|typical|fast)\.lib$", "timing model"),
    (r"_(slow|typical|fast)\.spef$", "parasitics"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def same_but_date(first, second):
    with open(first, "rb") as one, open(second, "rb") as two:
        for line, other in zip(one, two):
            if line != other and not (line.startswith(b"*DATE") and other.startswith(b"*DATE")):
                return False
        return one.read(1) == two.read(1) == b""


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip()


def describe(name):
    for pattern, kind in KINDS:
        match = re.search(pattern, name)
        if not match:
            continue
        corner = next((word for word in match.groups() if word in CORNERS), "")
        mode = next((word for word in match.groups() if word in ("func", "shift")), "")
        return kind, corner, mode
    return "other", "", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--source", action="append", default=[], metavar="LEVEL=FILE,FILE",
                        help="layout files that a level's views come from")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs' reports")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="the sign-off run that judged a level, where its name is not the level's")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    runs = dict(entry.split("=", 1) for entry in args.run)

    head = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    print("Junglefowl-TE hand-off views")
    print()
    print(f"written     {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    print(f"commit      {head}")
    if changed:
        print(f"tree        not clean: {len(changed.splitlines())} tracked files differ from the commit")
        for line in changed.splitlines():
            print(f"              {line}")
    else:
        print("tree        clean")
    print()

    print("Sources and the sign-off runs that judged them")
    reports = {}
    judged_files = {}
    inputs = {}
    for entry in args.source:
        level = entry.split("=", 1)[0]
        report_path = os.path.join(args.signoff, runs.get(level, level), "report.json")
        if not os.path.exists(report_path):
            continue
        with open(report_path) as stream:
            reports[level] = json.load(stream)
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
        reports[level]["written"] = stamp.strftime("%Y-%m-%d %H:%M UTC")
        for path, digest in reports[level].get("inputs", {}).items():
            inputs.setdefault(os.path.normpath(path), digest)
            judged_files.setdefault(digest, f"{level} sign-off input {path}")
    for level, report in reports.items():
        print(f"  {level}: sign-off report {os.path.join(args.signoff, runs.get(level, level), 'report.json')}, "
              f"verdict {report.get('verdict')}, written {report['written']}")
    for entry in args.source:
        level, files = entry.split("=", 1)
        if level not in reports:
            print(f"  {level}: no sign-off report in {args.signoff}")
        print(f"  {level} from:")
        for path in files.split(","):
            digest = sha256(path)
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
            known = inputs.get(os.path.relpath(os.path.abspath(path)))
            if known is None:
                judged = "not among the sign-off runs' inputs"
            elif known == digest:
                judged = "the file that sign-off judged"
            else:
                judged = "DIFFERS from the file that sign-off judged"
            print(f"    {path}  {stamp.strftime('%Y-%m-%d %H:%M UTC')}  sha256 {digest[:16]}  {judged}")
    print()

    print("Parasitics against sign-off's own extraction")
    for entry in args.source:
        level = entry.split("=", 1)[0]
        ours = next((path for path in args.files if re.search(rf"/{level}_slow\.spef$", path)), None)
        theirs = os.path.join(args.signoff, runs.get(level, level), "parasitics", "SS.spef")
        if ours is None or not os.path.exists(theirs):
            print(f"  {level}: not compared (no sign-off extraction at {theirs})")
        elif same_but_date(ours, theirs):
            print(f"  {level}: same as {theirs} but for the *DATE line")
        else:
            print(f"  {level}: DIFFERS from {theirs}")
    print()

    print("Corners")
    for corner, text in CORNERS.items():
        print(f"  {corner:8s} {text}")
    print()

    print("Files")
    print(f"  {'file':44s} {'bytes':>11s}  {'sha256':16s}  kind")
    for path in args.files:
        name = os.path.relpath(path, args.handoff)
        kind, corner, mode = describe(os.path.basename(path))
        details = ", ".join(word for word in (mode and f"mode {mode}", corner and f"{corner} corner") if word)
        digest = sha256(path)
        print(f"  {name:44s} {os.path.getsize(path):11d}  {digest[:16]}  {kind}"
              + (f" ({details})" if details else "")
              + (f", same as {judged_files[digest]}" if digest in judged_files else ""))
    print()

    print("Estimates")
    print("  The SRAM macros (fakeram7_64x256, fakeram_256x64, fakeregfile_128x64, fakeram7_256x34) have")
    print("  typical views only, used at every corner with a 10% derate. A model arc or a slack on a path")
    print("  that starts or ends at a macro pin is therefore an estimate, and so is any power figure that")
    print("  counts the macros. The macros have no layout, so the streams leave them empty.")
    print()
    print("  The kit has one set of extraction rules, so the three SPEF files of a level hold one extraction")
    print("  and differ only in their names. The constraints of each mode come once for each corner, because")
    print("  their port delays count from the clock tree's arrival, which differs between corners.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
