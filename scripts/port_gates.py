#!/usr/bin/env python3
"""Paths from the named input ports of a synthesized or routed gate netlist to
clock-gate enables and registers.

From each port bit the combinational cone is walked through every cell that
is neither a register, a clock gate nor a macro. An input that reaches a
clock gate's enable fails, and so does one whose longest path to a register
or clock gate holds more than --max-logic logic cells. Buffers, inverters
and the flow's delay cells are not counted as logic. Pin directions come
from the Liberty files; a cell that they do not describe stops the check.

Prints one line for each port bit, a MISS line for each failure, and
'port_gates: PASS' or 'port_gates: FAIL (N misses)' last."""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)", re.I)
CLOCK_GATE = re.compile(r"^ICG", re.I)
NOT_LOGIC = re.compile(r"^(BUF|INV|HB\d|CKINV|TIE)", re.I)


def read_liberty_directions(paths):
    """cell -> {pin: direction}, and the cells that are registers or macros"""
    cells = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                if direction:
                    pins[bus.group(1)] = direction.group(1)
            if re.search(r"\b(ff|latch|memory|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
            cells[name] = pins
    return cells, sequential


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [n for part in expression[1:-1].split(",") for n in net_names(part)]
    if re.match(r"^\d+'[bhd]", expression) or expression == "":
        return []
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [expression]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    body = module.group(1)
    inputs = []
    for match in re.finditer(r"\binput\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        names = [n.strip() for n in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                inputs += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    instances = []
    statement = re.compile(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            pins[pin.group(1)] = net_names(pin.group(2))
        instances.append((cell, name.lstrip("\\"), pins))
    assigns = []
    for match in re.finditer(r"\bassign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", body):
        assigns.append((net_names(match.group(1)), net_names(match.group(2))))
    return inputs, instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--ports", nargs="+", required=True, help="input port patterns, such as 'm_axi_*'")
    parser.add_argument("--max-logic", type=int, required=True, help="logic cells allowed on a port's longest path")
    args = parser.parse_args()

    try:
        cells, sequential = read_liberty_directions(args.lib)
        inputs, instances, assigns = read_netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"MISS {error}")
        print("port_gates: FAIL (1 misses)")
        return 1

    loads = collections.defaultdict(list)      # net -> [(instance index, pin)]
    drives = collections.defaultdict(list)     # instance index -> [output nets]
    misses = []
    unknown = set()
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in cells:
            if any(pins.values()):        # physical-only cells (fill, taps) connect nothing
                unknown.add(cell)
            continue
        for pin, nets in pins.items():
            direction = cells[cell].get(pin)
            if direction is None:
                misses.append(f"{name}: pin {pin} of {cell} has no direction in the Liberty files")
                continue
            for net in nets:
                if direction == "output":
                    drives[index].append(net)
                else:
                    loads[net].append((index, pin))
    for left, right in assigns:
        for source in right:
            for target in left:
                loads[source].append((-1, target))
    if unknown:
        misses.append(f"cells without a Liberty view: {', '.join(sorted(unknown)[:8])}")

    ports = [p for p in inputs if any(fnmatch.fnmatchcase(p, pattern) for pattern in args.ports)]
    if not ports:
        misses.append(f"no input of {args.top} matches {' '.join(args.ports)}")

    def stop_kind(index):
        cell = instances[index][0]
        if CLOCK_GATE.match(cell):
            return "gate"
        if cell in sequential or SEQUENTIAL.match(cell) or not cells.get(cell):
            return "register"
        if cell not in cells or all(d != "output" for d in cells[cell].values()):
            return "register"
        return None

    # depth[net]: most logic cells from this net to any register, and what it reaches
    memo = {}

    def walk(net, stack):
        if net in memo:
            return memo[net]
        if net in stack:
            return (0, set(), set())      # a combinational loop counts once
        stack.add(net)
        depth, gates, registers = 0, set(), set()
        for index, pin in loads.get(net, []):
            if index < 0:                 # an assign passes the net on
                sub = walk(pin, stack)
                depth, gates, registers = max(depth, sub[0]), gates | sub[1], registers | sub[2]
                continue
            kind = stop_kind(index)
            cell, name, _ = instances[index]
            if kind == "gate":
                if pin.upper() in ("ENA", "E", "EN", "GATE"):
                    gates.add(name)
                else:
                    registers.add(name)
                continue
            if kind == "register":
                registers.add(name)
                continue
            count = 0 if NOT_LOGIC.match(cell) else 1
            for out in drives.get(index, []):
                sub = walk(out, stack)
                depth = max(depth, sub[0] + count)
                gates |= sub[1]
                registers |= sub[2]
        stack.discard(net)
        memo[net] = (depth, gates, registers)
        return memo[net]

    sys.setrecursionlimit(100000)
    for port in ports:
        depth, gates, registers = walk(port, set())
        print(f"{port}: {len(registers)} registers and macros, longest path {depth} logic cells, "
              f"{len(gates)} clock-gate enables")
        for gate in sorted(gates):
            misses.append(f"{port} reaches the enable of clock gate {gate}")
        if depth > args.max_logic:
            misses.append(f"{port}: {depth} logic cells on its longest path, over {args.max_logic}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"port_gates: {'PASS' if not misses else f'FAIL ({len(misses)} misses)'}")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
