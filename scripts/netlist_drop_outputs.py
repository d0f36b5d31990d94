#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into inner wires.

The equivalence check compares the layout netlist with an RTL reference that
lacks the scan outputs, so they leave the port list here and their drivers
stay as wires.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to drop")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")

    ports = [p.strip() for p in header.group(1).split(",")]
    kept = [p for p in ports if p not in args.port]
    if len(kept) + len(args.port) != len(ports):
        sys.exit(f"{args.netlist}: not every port of {args.port} is in the header")
    new_header = header.group(0).replace(header.group(1), ",\n    ".join(kept))
    text = text[: header.start()] + new_header + text[header.end():]

    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
