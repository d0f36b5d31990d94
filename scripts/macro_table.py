#!/usr/bin/env python3
"""Placement of every SRAM macro of the binner in die coordinates, the slices'
own macros taken through each slice copy's placement, from the final DEFs."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# DEF orientations that keep the axes, as (mirror x, mirror y)
FLIPS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
NAMES = {(0, 0): "R0", (1, 0): "MY", (0, 1): "MX", (1, 1): "R180"}


def read_lef_sizes(paths):
    """{macro: (width, height, class)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        name, kind, size = None, "", None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind, size = words[1], "", None
                elif name and words[0] == "CLASS":
                    kind = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size:
                        sizes[name] = (*size, kind)
                    name = None
    return sizes


def read_def(path, masters):
    """Units, die box and {instance: (master, x, y, orientation)} of the
    components whose master is one of masters."""
    units, die, placed = None, None, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS "):
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                    words = line.split(None, 3)
                    if len(words) < 3 or words[2] not in masters:
                        continue
                    match = COMPONENT.match(line)
                    if not match:
                        raise ValueError(f"{path}: {words[1]} is not placed")
                    instance, master, x, y, orientation = match.groups()
                    placed[instance.replace("\\", "")] = (master, int(x), int(y), orientation)
                break
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, placed


def orientation_flips(orientation, instance):
    if orientation not in FLIPS:
        raise ValueError(f"{instance}: orientation {orientation} turns the axes, which the binner never uses")
    return FLIPS[orientation]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAM macros")
    parser.add_argument("--slice-master", default="bin_slice")
    parser.add_argument("--expect", type=int, default=36, help="number of SRAM macros in the die")
    parser.add_argument("--outline", help="also write the die and slice placements as reStructuredText")
    parser.add_argument("output", help="CSV file to write")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    srams = {name for name, (_, _, kind) in sizes.items() if kind == "BLOCK"}
    if not srams:
        print("macro_table: the LEF files hold no block macro", file=sys.stderr)
        return 1

    top_units, top_die, top_placed = read_def(args.top_def, srams | {args.slice_master})
    slice_units, slice_die, slice_placed = read_def(args.slice_def, srams)
    slices = {name: entry for name, entry in top_placed.items() if entry[0] == args.slice_master}
    if not slices or not slice_placed:
        print(f"macro_table: {len(slices)} slice copies in the top and {len(slice_placed)} macros in the slice",
              file=sys.stderr)
        return 1

    rows = []
    for instance, (master, x, y, orientation) in top_placed.items():
        if master == args.slice_master:
            continue
        rows.append((instance, master, x / top_units, y / top_units, NAMES[orientation_flips(orientation, instance)]))

    slice_width = (slice_die[2] - slice_die[0]) / slice_units
    slice_height = (slice_die[3] - slice_die[1]) / slice_units
    for copy, (_, copy_x, copy_y, copy_orientation) in sorted(slices.items()):
        copy_flip_x, copy_flip_y = orientation_flips(copy_orientation, copy)
        origin_x, origin_y = copy_x / top_units, copy_y / top_units
        for instance, (master, x, y, orientation) in slice_placed.items():
            width, height, _ = sizes[master]
            flip_x, flip_y = orientation_flips(orientation, instance)
            left = (x - slice_die[0]) / slice_units
            bottom = (y - slice_die[1]) / slice_units
            # A mirrored copy moves the macro's far corner to its lower left
            if copy_flip_x:
                left = slice_width - left - width
            if copy_flip_y:
                bottom = slice_height - bottom - height
            rows.append((f"{copy}/{instance}", master, origin_x + left, origin_y + bottom,
                         NAMES[(flip_x ^ copy_flip_x, flip_y ^ copy_flip_y)]))

    if len(rows) != args.expect:
        print(f"macro_table: {len(rows)} macros found, {args.expect} expected", file=sys.stderr)
        return 1

    rows.sort(key=lambda row: (row[0].split("/")[0] if "/" in row[0] else "", row[0]))
    with open(args.output, "w") as handle:
        handle.write("# generated by scripts/macro_table.py from the final DEFs of the top and the slice\n")
        handle.write("instance,master,x (um),y (um),orientation\n")
        for instance, master, x, y, orientation in rows:
            handle.write(f"{instance},{master},{x:.3f},{y:.3f},{orientation}\n")
    print(f"macro_table: {len(rows)} macros written to {args.output}")

    if args.outline:
        die_width = (top_die[2] - top_die[0]) / top_units
        die_height = (top_die[3] - top_die[1]) / top_units
        lines = [".. list-table::", "   :header-rows: 1", "   :widths: 28 18 54", "",
                 "   * - object", "     - orientation", "     - lower-left corner and size (um)",
                 "   * - die", "     - ", f"     - (0, 0), {die_width:.3f} x {die_height:.3f}"]
        for copy, (_, copy_x, copy_y, copy_orientation) in sorted(slices.items()):
            lines += [f"   * - ``{copy}``", f"     - {NAMES[orientation_flips(copy_orientation, copy)]}",
                      f"     - ({copy_x / top_units:.3f}, {copy_y / top_units:.3f}), "
                      f"{slice_width:.3f} x {slice_height:.3f}"]
        with open(args.outline, "w") as handle:
            handle.write(f".. Generated by scripts/macro_table.py from {args.top_def} and {args.slice_def}. "
                         "Do not edit.\n\n")
            handle.write("\n".join(lines) + "\n")
        print(f"macro_table: die and {len(slices)} slices written to {args.outline}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
