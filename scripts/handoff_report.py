#!/usr/bin/env python3
"""Read-back report of the hand-off views, from the logs and port slack
tables of the read-back sessions and of the sessions that wrote the
constraints."""

import argparse
import csv
import os
import re
import sys

LOG_LINES = re.compile(r"^(read |linked |abstract |supply pin |obstructions |keep-out |loaded nets |"
                       r"pins at slice ports |worst setup |port slacks|MISS |read-back )")
WORST = re.compile(r"worst setup slack (\S+) ps, worst hold slack (\S+) ps")


def read_ports(path):
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        return {row["port"]: row for row in csv.DictReader(stream, delimiter="\t")}


def read_log(path):
    lines = []
    if os.path.exists(path):
        with open(path) as stream:
            lines = [line.rstrip() for line in stream if LOG_LINES.match(line)]
    return lines


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    for prefix in ("m_axi_", "s_axil_"):
        if name.startswith(prefix):
            return prefix
    head, _, tail = name.partition("_")
    return f"{head}_" if tail and head not in ("rst", "test") else name


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "none" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def compare(first, second, side):
    """Largest difference of one slack between two port tables, and its port."""
    largest, where, compared = 0.0, "", 0
    for port, row in first.items():
        if port not in second:
            continue
        one, two = number(row[side]), number(second[port][side])
        if one is None or two is None:
            continue
        compared += 1
        if abs(one - two) > abs(largest):
            largest, where = one - two, port
    return compared, largest, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    work = args.work
    failed = []

    print("Read-back of the hand-off views")
    print("===============================")
    print()
    print("Each level's views were read back in OpenROAD at every corner. A netlist session reads the")
    print("kit's and macros' LEF and Liberty files, the level's own abstract, its netlist without the")
    print("physical-only cells, its parasitics and the constraints of one mode, links the netlist, checks")
    print("the abstract against the linked ports and times the design. The binner's netlist session is")
    print("flat: it reads the slice's hand-off netlist and parasitics into each of its four instances.")
    print("A model session reads the technology LEF, the level's abstract and its timing model, places")
    print("the model once in a wrapper with the level's own ports, and times it with the functional")
    print("constraints of its corner. Slacks are in ps.")
    print()

    print("Sessions")
    print("--------")
    print()
    rows = []
    for level in args.levels:
        for corner in args.corners:
            sessions = [("netlist", mode) for mode in args.modes] + [("model", "func")]
            for job, mode in sessions:
                log = os.path.join(work, f"readback_{level}_{job}_{mode}_{corner}.log")
                lines = read_log(log)
                result = next((line.split(": ", 1)[1] for line in lines
                               if re.match(r"read-back \S+ \S+ \S+: ", line)), "did not finish")
                slacks = next((WORST.search(line) for line in lines if WORST.search(line)), None)
                setup, hold = (slacks.group(1), slacks.group(2)) if slacks else ("none", "none")
                rows.append([level, job, mode, corner, setup, hold, result])
                if not result.startswith("PASS"):
                    failed.append(f"{level} {job} {mode} {corner}: {result}")
    print(table(["level", "session", "mode", "corner", "worst setup", "worst hold", "result"], rows))
    print()

    print("What each session read, from the binner's slow-corner logs:")
    print()
    logs = [("netlist session", "readback_binner_netlist_func_slow.log"),
            ("model session", "readback_binner_model_func_slow.log"),
            ("project's flat timing", "flat_binner_func_slow.log")]
    for title, name in logs:
        print(f"{title}::")
        print()
        for line in read_log(os.path.join(work, name)):
            print(f"  {line}")
        print()

    print("Constraints as written against the layout")
    print("-----------------------------------------")
    print()
    print("The hand-off SDC files give every port delay as a number against the clock port. The table")
    print("compares the port slacks of the read-back netlist session with those of the session that")
    print("wrote the file, which read the project's own SDC on the final layout (the binner with its")
    print("slices as cells of their models, as sign-off times it). For the slice both sessions time the")
    print("same netlist and parasitics, so a difference could only come from the resolved numbers. For")
    print("the binner the read-back is flat, so differences also come from the slices' models and from")
    print("the flat session's parasitics at the slice ports (see Not read).")
    print()
    rows = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                layout = read_ports(os.path.join(work, f"ports_{level}_layout_{mode}_{corner}.tsv"))
                netlist = read_ports(os.path.join(work, f"ports_{level}_netlist_{mode}_{corner}.tsv"))
                if layout is None or netlist is None:
                    rows.append([level, mode, corner, "missing", "", "", ""])
                    failed.append(f"{level} {mode} {corner}: no port table")
                    continue
                count, setup, setup_port = compare(netlist, layout, "setup_ps")
                _, hold, hold_port = compare(netlist, layout, "hold_ps")
                rows.append([level, mode, corner, count, f"{setup:+.1f}", f"{hold:+.1f}",
                             f"{setup_port or '-'} / {hold_port or '-'}"])
    print(table(["level", "mode", "corner", "ports", "setup", "hold", "largest at (setup / hold)"], rows))
    print()

    print("Liberty models against flat timing")
    print("----------------------------------")
    print()
    print("Worst slack of each port group in the model session and in flat timing, with the same")
    print("constraints (functional mode), and the largest difference at any one port (model minus flat).")
    print("The slice's flat timing is its netlist session. The binner's is the project's own flat timing")
    print("(the timing session of the flat sign-off script) on the hand-off netlists, parasitics and")
    print("constraints, because its timer joins the top's parasitics to the slices' at their ports. The")
    print("constraints' derates apply to the model's arcs as to any cell. Paths through the SRAM macros")
    print("rest on their typical-only views and are estimates.")
    print()
    for level in args.levels:
        for corner in args.corners:
            model = read_ports(os.path.join(work, f"ports_{level}_model_func_{corner}.tsv"))
            reference = "flat" if level == "binner" else "netlist"
            flat = read_ports(os.path.join(work, f"ports_{level}_{reference}_func_{corner}.tsv"))
            title = f"{level}, {corner} corner"
            print(title)
            print("~" * len(title))
            print()
            if reference == "flat" and flat is not None:
                flat_lines = read_log(os.path.join(work, f"flat_{level}_func_{corner}.log"))
                print("Flat timing: " + "; ".join(line for line in flat_lines
                                                  if line.startswith(("worst setup", "loaded nets"))) + ".")
                netlist = read_ports(os.path.join(work, f"ports_{level}_netlist_func_{corner}.tsv"))
                if netlist is not None:
                    count, setup, setup_port = compare(netlist, flat, "setup_ps")
                    _, hold, hold_port = compare(netlist, flat, "hold_ps")
                    print(f"The OpenROAD read-back differs from it by at most {setup:+.1f} ps of setup slack "
                          f"({setup_port or '-'}) and {hold:+.1f} ps of hold slack ({hold_port or '-'}) "
                          f"over {count} ports.")
                print()
            if model is None or flat is None:
                print("No port table; the session did not finish.")
                print()
                failed.append(f"{level} model {corner}: no port table")
                continue
            groups = {}
            for port in flat:
                groups.setdefault(group_of(port), []).append(port)
            rows = []
            for group, ports in sorted(groups.items()):
                cells = [group, len(ports)]
                for side in ("setup_ps", "hold_ps"):
                    model_worst = worst(number(model.get(port, {}).get(side)) for port in ports)
                    flat_worst = worst(number(flat[port][side]) for port in ports)
                    largest = 0.0
                    for port in ports:
                        one, two = number(model.get(port, {}).get(side)), number(flat[port][side])
                        if one is not None and two is not None and abs(one - two) > abs(largest):
                            largest = one - two
                    cells += [show(model_worst), show(flat_worst), f"{largest:+.1f}"]
                rows.append(cells)
            print(table(["ports", "count", "setup model", "setup flat", "largest diff",
                         "hold model", "hold flat", "largest diff"], rows))
            print()
            untimed = sorted(port for port in flat if number(flat[port]["setup_ps"]) is not None
                             and number(model.get(port, {}).get("setup_ps")) is None)
            if untimed:
                print(f"Ports timed flat but not in the model ({len(untimed)}): {', '.join(untimed[:8])}"
                      + (" and more" if len(untimed) > 8 else ""))
                print()

    print("The reset inputs (rst_n, ctrl_rst_n) are bounded by a set_max_delay that ignores clock")
    print("latency. A model holds them as setup arcs to the clock, from which the clock tree's latency is")
    print("taken off, so their model slack exceeds the flat slack by about that latency. The flat figure")
    print("is the one that holds for them.")
    print()

    print("Not read")
    print("--------")
    print()
    print("OpenROAD does not read GDS, so the streams were checked by their own script (each structure")
    print("drawn once, one top structure, the binner's four slice placements) and not read here. The")
    print("netlists with the physical-only cells were not read, nor were the typical and fast SPEF")
    print("files compared byte for byte with the slow one (one extraction, written three times). The")
    print("timing models were timed in functional mode only, because they were written in that mode.")
    print("The slice's model was read at the slice level only. In the binner's flat session its slices")
    print("are timed from their netlist, and in the sessions that wrote the binner's constraints from")
    print("their models.")
    print()
    joined = read_log(os.path.join(work, "readback_binner_netlist_func_slow.log"))
    joined = next((line.split(": ")[-1] for line in joined if line.startswith("pins at slice ports ")), "an unknown number of")
    print("OpenROAD links the flat binner with its hierarchy, so that each slice instance takes its")
    print("parasitics by path, and it then leaves the top's parasitics of a net that enters or leaves a")
    print(f"slice apart from the slice's own: {joined} pins on either side of the slice ports are")
    print("reported without parasitics (slow corner, functional mode). The wire from a slice input port to")
    print("its first cell, or from a slice's output to the top's loads, may therefore be timed as an")
    print("ideal wire in OpenROAD's flat sessions, which is why the model comparison takes the project's")
    print("own flat timing as its reference for the binner.")
    print()
    if failed:
        print("Failures")
        print("--------")
        print()
        for line in failed:
            print(f"- {line}")
        print()
    print(f"read-back: {'FAIL' if failed else 'PASS'} ({len(failed)} failures)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
