#!/usr/bin/env python3
"""Pin table of the binner by die edge, from its final DEF, as reStructuredText."""

import argparse
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER_SHAPE = re.compile(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")

EDGES = ["north", "east", "south", "west"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}


def transform(shape, origin, orientation):
    """Absolute box of a pin shape placed at origin with a DEF orientation."""
    x0, y0, x1, y1 = shape
    ox, oy = origin
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "E":
            point = (y, -x)
        elif orientation == "W":
            point = (-y, x)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "FE":
            point = (y, x)
        elif orientation == "FW":
            point = (-y, -x)
        else:
            raise ValueError(f"unknown orientation {orientation}")
        corners.append((point[0] + ox, point[1] + oy))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_def(path):
    """Units, die box and pins ({name, direction, use, shapes}) of a DEF."""
    units, die, pins = None, None, []
    in_pins = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("PINS "):
                    in_pins = True
                elif line.startswith("COMPONENTS ") and die is not None:
                    # Pins follow the components, so skip them without parsing
                    for line in handle:
                        if line.startswith("END COMPONENTS"):
                            break
                continue
            if line.startswith("END PINS"):
                break
            if PIN_START.match(line) and statement:
                pins.append(parse_pin(" ".join(statement)))
                statement = []
            statement.append(line.strip())
    if statement:
        pins.append(parse_pin(" ".join(statement)))
    if units is None or die is None or not in_pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    return units, die, pins


def parse_pin(text):
    match = PIN_START.match(text)
    name = match.group(1).replace("\\", "")
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    shapes = []
    # Each PORT holds its own shapes and placement
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        placement = PLACEMENT.search(port)
        origin, orientation = ((int(placement.group(2)), int(placement.group(3))), placement.group(4)) \
            if placement else ((0, 0), "N")
        for layer, *numbers in LAYER_SHAPE.findall(port):
            box = transform(tuple(int(value) for value in numbers), origin, orientation)
            shapes.append((layer, box))
    return {"name": name, "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def edge_of(box, die):
    """The die edge that a pin shape touches, and its position along that edge."""
    x0, y0, x1, y1 = box
    touching = {"west": x0 <= die[0], "east": x1 >= die[2], "south": y0 <= die[1], "north": y1 >= die[3]}
    found = [edge for edge in EDGES if touching[edge]]
    if len(found) != 1:
        return None, None
    edge = found[0]
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, along


def bus_groups(entries):
    """Bits of one bus on one edge, as a name with its bit range, the layers,
    the count and the span along the edge."""
    groups = {}
    for entry in entries:
        bus = BUS_BIT.match(entry["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (entry["name"], None)
        group = groups.setdefault(base, {"bits": [], "layers": set(), "directions": set(), "positions": []})
        group["bits"].append(bit)
        group["layers"].add(entry["layer"])
        group["directions"].add(entry["direction"])
        group["positions"].append(entry["along"])
    for base, group in groups.items():
        bits = [bit for bit in group["bits"] if bit is not None]
        group["name"] = f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else group_name(base, bits)
    return sorted(groups.values(), key=lambda group: min(group["positions"]))


def group_name(base, bits):
    return f"{base}[{bits[0]}]" if bits else base


def microns(value, units):
    return f"{value / units:.3f}"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the top")
    parser.add_argument("output", help="reStructuredText file to write")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units

    by_edge = defaultdict(list)
    supplies = []
    misplaced = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if not pin["shapes"]:
            misplaced.append(pin["name"])
            continue
        layer, box = pin["shapes"][0]
        edge, along = edge_of(box, die)
        if edge is None:
            misplaced.append(pin["name"])
            continue
        by_edge[edge].append({"name": pin["name"], "direction": DIRECTIONS.get(pin["direction"], pin["direction"]),
                              "layer": layer, "along": along})
    if misplaced:
        print(f"pin_table: {len(misplaced)} signal pins lie on no single die edge, such as {misplaced[:5]}",
              file=sys.stderr)
        return 1
    if not by_edge:
        print("pin_table: no signal pins", file=sys.stderr)
        return 1

    per_pin = []
    lines = [f".. Generated by scripts/pin_table.py from {args.def_file}. Do not edit; run the script again.", ""]
    signal_count = sum(len(entries) for entries in by_edge.values())
    lines += [f"The die is {width:.3f} x {height:.3f} um with {signal_count} signal pins. Positions are the centres of",
              "the pin shapes along the edge in microns, x from the west edge on the north and south edges and y",
              "from the south edge on the east and west edges. The bits of a bus are spread over their span in the",
              "order that the pin placer chose, which the listing of every pin gives.", ""]

    for edge in EDGES:
        entries = sorted(by_edge.get(edge, []), key=lambda entry: (entry["along"], entry["name"]))
        if not entries:
            continue
        axis = "x" if edge in ("north", "south") else "y"
        lines += [f".. rubric:: {edge.capitalize()} edge, {len(entries)} pins", ""]
        rows = []
        for group in bus_groups(entries):
            low, high = min(group["positions"]), max(group["positions"])
            span = microns(low, units) if low == high else f"{microns(low, units)} to {microns(high, units)}"
            rows.append([f"``{group['name']}``", "/".join(sorted(group["directions"])),
                         ", ".join(sorted(group["layers"])), str(len(group["bits"])), span])
        lines += list_table(["name", "dir", "layer", "pins", f"span ({axis}, um)"], rows, [36, 8, 10, 8, 38])
        per_pin.append((edge, axis, entries))

    lines += [".. rubric:: Supply pins", ""]
    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        by_layer = defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer in sorted(by_layer, key=lambda name: (len(name), name), reverse=True):
            boxes = by_layer[layer]
            extent = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                      max(b[3] for b in boxes))
            area = f"({microns(extent[0], units)}, {microns(extent[1], units)}) to " \
                   f"({microns(extent[2], units)}, {microns(extent[3], units)})"
            rows.append([f"``{pin['name']}``", pin["use"].lower(), layer, str(len(boxes)), area])
    lines += list_table(["name", "use", "layer", "shapes", "extent (um)"], rows, [14, 12, 10, 12, 52])

    lines += [".. rubric:: Every signal pin", "",
              "The pins of each edge in order along it, with the centre of each pin shape.", ""]
    for edge, axis, entries in per_pin:
        name_width = max(len(entry["name"]) + 4 for entry in entries)
        rule = " ".join(["=" * name_width, "=" * 5, "=" * 5, "=" * 12])
        lines += [f"{edge.capitalize()} edge:", "", rule,
                  f"{'name':<{name_width}} {'dir':<5} {'layer':<5} {axis + ' (um)':<12}", rule]
        for entry in entries:
            name = f"``{entry['name']}``"
            lines.append(f"{name:<{name_width}} {entry['direction']:<5} {entry['layer']:<5} "
                         f"{microns(entry['along'], units):<12}".rstrip())
        lines += [rule, ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin_table: {signal_count} signal pins on {len(by_edge)} edges and {len(supplies)} supply nets "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
