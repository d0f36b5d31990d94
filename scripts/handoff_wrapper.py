#!/usr/bin/env python3
"""Write a netlist that places a level once as a cell of its timing model,
with the level's own ports, so that the model can be timed with the level's
constraints."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--module", required=True, help="name of the wrapper module")
    parser.add_argument("netlist")
    parser.add_argument("wrapper")
    args = parser.parse_args()

    ports = []
    inside = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{re.escape(args.level)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|[A-Za-z_]\w*\s+[\\\w])", line) and ports:
                break
    if not ports:
        print(f"no ports of module {args.level} in {args.netlist}")
        return 1

    with open(args.wrapper, "w") as out:
        out.write(f"// {args.level} as one cell of its timing model, written by scripts/handoff_wrapper.py\n")
        out.write(f"module {args.module} ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        out.write(f"  {args.level} u_{args.level} (\n    {connections});\n")
        out.write("endmodule\n")
    print(f"{args.wrapper}: {len(ports)} port declarations of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
