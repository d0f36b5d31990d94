#!/usr/bin/env python3
"""Placed cells of a level by the step of the flow that made them, with the
hold buffers split by the path that each one pads and the repeaters by the
stage that inserted them and the kind of net that they drive."""

import argparse
import collections
import re
import sys

# Classes in table order. The first rule that matches a cell wins: masters
# first, then the instance names that the flow's steps give their cells.
# Logic and flops from synthesis must also stand in the synthesized netlist.
CLASSES = [
    ("fill", "fill and decap", r"master:(FILLER|DECAP)"),
    ("tap", "taps", r"master:TAPCELL"),
    ("macro", "macros and blocks", None),
    ("tie", "ties", r"master:TIE(HI|LO)"),
    ("hold", "hold buffers", r"name:(hold|eco_hold_)\d+$"),
    ("repeater", "repeaters and repair buffers",
     r"name:(rebuffer|load_slew|max_length|max_cap|split|wire|buffer)\d+$"),
    ("rebuilt", "logic rebuilt by repair", r"name:(remap|clone)\d+$"),
    ("port", "port buffers", r"name:(input|output|scan_output)\d+$"),
    ("clock", "clock tree", r"name:(clkbuf|clkload|clkinv|cts)_"),
    ("lockup", "scan lockups", r"master:(DLL|DHL)"),
    ("flop", "flops, scan flops included", r"master:(SDF|DFF|ASYNC)"),
    ("gate", "clock gates", r"master:ICG"),
    ("logic", "logic from synthesis", r""),
]
LABELS = {key: label for key, label, _ in CLASSES}

# Cells of the kit carry this in their master's name; anything else is a
# macro or a hardened block.
KIT_CELL = "_ASAP7_"

# Classes that the cell count leaves out, as the layout's cell count does
EXCLUDED = {"fill", "tap", "macro"}

# Classes that only synthesis makes
FROM_SYNTHESIS = {"flop", "gate", "logic"}

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# A net with more loads than this is a high-fanout net, and one whose pins
# span more than this half-perimeter (um) is a long one.
HIGH_FANOUT = 32
LONG_NET_UM = 100.0


class CensusError(Exception):
    pass


def read_def(path, nets=False):
    """Components {instance: (master, (x, y))}, and with nets=True the
    connections {net: [(instance or PIN, pin)]} and the units per micron."""
    components = {}
    connections = {}
    units = 1000
    section = None
    net = None
    in_route = False
    last = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("END COMPONENTS"):
                section = None
                if not nets:
                    break
            elif stripped.startswith("NETS ") and nets:
                section = "nets"
            elif stripped.startswith("END NETS"):
                section = None
            elif section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    last = fields[1].replace("\\", "")
                    components[last] = [fields[2], None]
                place = re.search(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if place and last is not None:
                    components[last][1] = (int(place.group(2)), int(place.group(3)))
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    net = name.replace("\\", "")
                    connections[net] = []
                    stripped = stripped[2 + len(name):]
                    in_route = False
                if net is None:
                    continue
                if re.match(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD)", stripped) or stripped.startswith("NEW "):
                    in_route = True
                if not in_route:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        connections[net].append((instance.replace("\\", ""), pin))
                if stripped.endswith(";"):
                    net = None
    if not components:
        raise CensusError(f"{path}: no COMPONENTS section")
    if nets and not connections:
        raise CensusError(f"{path}: no NETS section")
    return components, connections, units


def synthesis_names(path):
    """Instance names of a synthesized netlist"""
    names = set()
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(found.group(2).lstrip("\\"))
    if not names:
        raise CensusError(f"{path}: no cell instances")
    return names


def classify(instance, master, synthesized):
    if KIT_CELL not in master and not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "macro"
    leaf = re.split(r"[./]", instance)[-1]
    for key, _, rule in CLASSES:
        if rule is None:
            continue
        kind, _, pattern = rule.partition(":")
        subject = master if kind == "master" else leaf
        if re.match(pattern, subject):
            if key in FROM_SYNTHESIS and synthesized is not None and instance not in synthesized:
                raise CensusError(f"cell {instance} ({master}) falls in no class: "
                                  "its name is not one of the flow's and synthesis did not make it")
            return key
    raise CensusError(f"cell {instance} ({master}) falls in no class")


def unit_of(name):
    """The design unit of a register, macro or port: the first level of its
    hierarchical name, or the port's interface"""
    if "/" not in name and "." not in name:
        prefix = re.match(r"([a-z]+_(axil_|axi_)?|[a-z_]+)", name)
        return "port " + (prefix.group(1) if prefix else name)
    instance = name.rsplit("/", 1)[0]
    first = instance.split(".")[0]
    if re.match(r"u_slice\d+$", first):
        return "slice"
    if first.startswith("u_staging"):
        return "staging SRAM"
    if instance.startswith("u_entry_queue.u_queue"):
        return "queue SRAM"
    if ".u_mask." in "." + instance + "." or instance.startswith("mask_bank"):
        return "mask SRAM" if instance.endswith("u_macro") else first
    if instance.endswith("u_head.u_macro"):
        return "head SRAM"
    return first if "." in instance else "(top level)"


def read_hold_paths(path):
    paths = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 11:
                raise CensusError(f"{path}:{number}: unparsed line")
            paths[fields[0]] = fields[1:]
    return paths


def hold_cause(fields):
    """Mode, clock pair and units of the hold path that a buffer pads: the
    functional path, unless only shift mode times a path through it or its
    end is a scan input"""
    func = fields[0:5]
    shift = fields[5:10]
    chosen = func
    mode = "functional"
    if func[0] == "none" and shift[0] != "none":
        chosen = shift
    if chosen[0] == "none":
        raise CensusError("a hold buffer on no timed path")
    slack, start, end, start_clock, end_clock = chosen
    if end.endswith("/SI"):
        mode = "scan shift"
        start_clock, end_clock = shift[3], shift[4]
    return mode, f"{start_clock} to {end_clock}", f"{unit_of(start)} to {unit_of(end)}"


def net_kind(buffer, components, connections, pin_net, driver, units):
    """Kind of the net that a repeater serves, by the far ends of its buffer
    tree: its source behind any buffers and the loads beyond them"""
    def is_buffer(name):
        return name in components and re.match(r"(BUF|HB)", components[name][0])

    source = buffer
    hops = 0
    while is_buffer(source) and hops < 200:
        upstream = pin_net.get((source, "A"))
        source = driver.get(upstream)
        hops += 1
        if source is None:
            ends = [end for end in connections.get(upstream, []) if end[0] == "PIN"
                    or KIT_CELL not in components.get(end[0], ["", None])[0]]
            source = ("PIN", ends[0][1]) if ends and ends[0][0] == "PIN" else (ends[0] if ends else ("PIN", "?"))
            break

    loads = []
    stack = [buffer]
    seen = set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for name, pin in connections.get(pin_net.get((cell, "Y")), []):
            if name == cell:
                continue
            if name != "PIN" and is_buffer(name):
                stack.append(name)
            else:
                loads.append((name, pin))

    def end_label(end):
        name, pin = end
        if name == "PIN":
            return unit_of(pin)
        master = components[name][0]
        if KIT_CELL not in master:
            return unit_of(f"{name}/{pin}")
        return unit_of(f"{name}/{pin}") if "." in name else "logic"

    source_label = end_label(source) if isinstance(source, tuple) else end_label((source, "Y"))
    load_labels = {end_label(end) for end in loads}
    labels = {source_label} | load_labels
    if "slice" in labels:
        return "slice port buses"
    if source_label in ("staging SRAM", "queue SRAM"):
        return "SRAM reads (staging, queue)"
    if labels & {"staging SRAM", "queue SRAM", "mask SRAM", "head SRAM"}:
        return "SRAM writes and addresses"
    if "u_crossbar" in labels:
        return "crossbar"
    if any(label.startswith("port ") for label in labels):
        return "ports"
    if len(loads) > HIGH_FANOUT:
        return "high fanout"
    points = [components[name][1] for name, _ in loads if name != "PIN" and components[name][1]]
    anchor = source if not isinstance(source, tuple) else source[0]
    if anchor in components and components[anchor][1]:
        points.append(components[anchor][1])
    if points:
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        if (max(xs) - min(xs) + max(ys) - min(ys)) / units > LONG_NET_UM:
            return "long nets"
    return "other nets"


def table(title, rows, columns):
    """A plain table: rows of (label, [values]), with a total row"""
    width = max([len(label) for label, _ in rows] + [len(title), 5]) + 2
    lines = [title.ljust(width) + "".join(column.rjust(12) for column in columns)]
    for label, values in rows:
        lines.append(label.ljust(width) + "".join(str(value).rjust(12) for value in values))
    totals = [sum(values[index] for _, values in rows) for index in range(len(columns))]
    lines.append("all".ljust(width) + "".join(str(value).rjust(12) for value in totals))
    return "\n".join(lines)


def census(stages, synthesized, hold_paths):
    names = [name for name, _ in stages]
    final_components, connections, units = read_def(stages[-1][1], nets=True)
    first_stage = {}
    for name, path in stages[:-1]:
        components, _, _ = read_def(path)
        for instance in components:
            first_stage.setdefault(instance, name)
    for instance in final_components:
        first_stage.setdefault(instance, names[-1])

    classes = {instance: classify(instance, master, synthesized)
               for instance, (master, _) in final_components.items()}

    output = []
    counted = [key for key, _, _ in CLASSES if key not in EXCLUDED]
    rows = []
    for key in counted:
        values = [sum(1 for instance, cls in classes.items()
                      if cls == key and first_stage[instance] == stage) for stage in names]
        rows.append((LABELS[key], values + [sum(values)]))
    output.append(table("placed cells by the stage that added them", rows, names + ["in all"]))

    # hold buffers by the path that each pads
    holds = [instance for instance, cls in classes.items() if cls == "hold"]
    if holds and hold_paths is None:
        output.append("hold buffers not split: no hold paths given")
    elif holds:
        causes = collections.Counter()
        pairs = collections.Counter()
        modes = collections.Counter()
        for instance in holds:
            if instance not in hold_paths:
                raise CensusError(f"hold buffer {instance} has no line in the hold paths")
            mode, clocks, ends = hold_cause(hold_paths[instance])
            modes[mode] += 1
            pairs[(mode, clocks)] += 1
            causes[(mode, ends)] += 1
        output.append(table("hold buffers by mode and clock pair",
                            [(f"{mode}, {clocks}", [count]) for (mode, clocks), count in
                             sorted(pairs.items(), key=lambda item: -item[1])], ["cells"]))
        shown = causes.most_common(16)
        rest = sum(causes.values()) - sum(count for _, count in shown)
        rows = [(f"{mode}, {ends}", [count]) for (mode, ends), count in shown]
        if rest:
            rows.append((f"{len(causes) - len(shown)} other pairs of units", [rest]))
        output.append(table("hold buffers by mode and the units at the ends of their path", rows, ["cells"]))

    # repeaters by the stage that inserted them and their net
    pin_net = {}
    driver = {}
    for net, ends in connections.items():
        for instance, pin in ends:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and KIT_CELL in final_components.get(instance, ["", None])[0] and pin in OUTPUT_PINS:
                driver[net] = instance
    kinds = collections.Counter()
    for instance, cls in classes.items():
        if cls == "repeater":
            kinds[(net_kind(instance, final_components, connections, pin_net, driver, units),
                   first_stage[instance])] += 1
    kind_names = sorted({kind for kind, _ in kinds}, key=lambda kind: -sum(
        count for (other, _), count in kinds.items() if other == kind))
    rows = [(kind, [kinds[(kind, stage)] for stage in names] +
             [sum(kinds[(kind, stage)] for stage in names)]) for kind in kind_names]
    output.append(table("repeaters and repair buffers by net and stage", rows, names + ["in all"]))
    return "\n\n".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level, for the heading")
    parser.add_argument("--stages", nargs="+", required=True,
                        help="STAGE=DEF in flow order, the finished layout last")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--hold-paths", help="hold buffers' paths from scripts/hold_census.tcl")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        name, _, path = item.partition("=")
        if not path:
            parser.error(f"give STAGE=DEF, not {item}")
        stages.append((name, path))
    try:
        synthesized = synthesis_names(args.netlist)
        hold_paths = read_hold_paths(args.hold_paths) if args.hold_paths else None
        text = census(stages, synthesized, hold_paths)
    except (OSError, CensusError) as error:
        print(f"cell_census: {error}", file=sys.stderr)
        return 1
    print(f"Placed cells of {args.level}, fill and taps left out ({stages[-1][1]})\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
