#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

Reads the level's DEF and the kit's LEF files, and checks utilization, keep-out
regions, pin edges, macro orientations, scan chains and routing layers. Every
miss is printed, and any miss gives exit status 1.

    check_floorplan.py LEVEL DEF --lef FILE.. --signal-layers M2-M6 --clock-layers M4-M6 --chains 3
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Targets of each level. Utilization is over the core, with taps and macros,
# as placed. The clock tree, hold buffers and repair after placement add
# about one and a half points on the way to the 53% of the slice's final
# layout, since the hold margins follow the measured extraction gap.
LEVELS = {
    "bin_slice": {
        "utilization": (0.50, 0.53),
        "top_layer": "M6",
        "chains": 3,
        "first_chain": 0,
        "pin_edges": [("*", "N")],
        "pin_cluster_um": 50.0,
        "macro_orientations": {"fakeregfile_128x64": {"R0", "MY"}, "fakeram7_256x34": {"R0", "MY"}},
        "nearer_pins": ["fakeregfile_128x64", "fakeram7_256x34"],
        "macro_halo_um": 2.0,
        "keepouts": [],
    },
    "binner": {
        "utilization": None,
        "top_layer": "M7",
        "chains": 4,
        "first_chain": 12,
        "pin_edges": [("prim_*", "W"), ("m_axi_*", "E"), ("s_axil_*", "N"), ("irq", "N"),
                      ("clk", "N"), ("ctrl_clk", "N"), ("rst_n", "N"), ("ctrl_rst_n", "N"),
                      ("scan_*", "W"), ("test_mode", "W")],
        "pin_cluster_um": None,
        "macro_orientations": {"bin_slice": None, "fakeram7_64x256": {"MY", "R180"},
                               "fakeram_256x64": {"MY", "R180"}},
        "instance_orientations": {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"},
        "nearer_pins": None,
        "macro_halo_um": 0.0,
        # The monitor's corner: no cells, pins or wires on M1 to M7
        "keepouts": [((0.0, 0.0, 30.0, 30.0), 7)],
    },
}

ROW_HEIGHT = 0.27
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
SCAN_MASTERS = re.compile(r"^SDF\w*_ASAP7")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def statements(text, section):
    """The statements of a DEF section, each a list of tokens."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [s.split() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_lef_sizes(files):
    sizes = {}
    for path in files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                place = (int(words[i + 2]) / units, int(words[i + 3]) / units, words[i + 5])
        components[name] = (master, place)

    pins = {}
    for words in statements(text, "PINS"):
        name = words[1]
        layers, location, rects = set(), None, []
        for i, word in enumerate(words):
            if word == "LAYER":
                layers.add(words[i + 1])
                rects.append([int(words[i + k]) / units for k in (3, 4, 7, 8)])
            if word in ("PLACED", "FIXED"):
                location = (int(words[i + 2]) / units, int(words[i + 3]) / units)
        special = "SPECIAL" in words
        pins[name] = {"layers": layers, "location": location, "special": special,
                      "net": words[words.index("NET") + 1] if "NET" in words else name}

    nets = {}
    for words in statements(text, "NETS"):
        name = words[1]
        terms = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        layers = {w for i, w in enumerate(words) if i > 0 and words[i - 1] in ("ROUTED", "NEW")}
        nets[name] = {"terms": terms, "layers": layers}

    special_layers = set()
    for words in statements(text, "SPECIALNETS"):
        special_layers |= {w for i, w in enumerate(words) if i > 0 and words[i - 1] in ("ROUTED", "NEW")}

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def box_of(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}


def check(level, design, sizes, layer_ranges, chains_setting):
    target = LEVELS[level]
    misses = []
    components, pins, nets = design["components"], design["pins"], design["nets"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    macros = {n: c for n, c in components.items() if c[0] in target["macro_orientations"]}

    # Routing layers of the flow and of the layout
    top = layer_number(target["top_layer"])
    for kind, layers in layer_ranges.items():
        if layers and layer_number(layers.split("-")[-1]) > top:
            misses.append(f"flow routes {kind} on {layers}, above {target['top_layer']}")
    used = set(design["special_layers"])
    for pin in pins.values():
        used |= pin["layers"]
    for net in nets.values():
        used |= net["layers"]
    for layer in sorted(used, key=layer_number):
        if layer_number(layer) > top:
            misses.append(f"shapes on {layer}, above {target['top_layer']}")

    # Utilization over the core, which the rows and macros span
    if target["utilization"]:
        spans = [(x0, y, x1, y + ROW_HEIGHT) for x0, y, x1 in design["rows"]]
        spans += [box_of(c[1], sizes[c[0]]) for c in macros.values() if c[1]]
        if not spans:
            misses.append("no rows, so no core")
        else:
            core = (min(b[0] for b in spans), min(b[1] for b in spans),
                    max(b[2] for b in spans), max(b[3] for b in spans))
            area = sum(sizes[m][0] * sizes[m][1] for m, _ in components.values() if m in sizes)
            utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
            low, high = target["utilization"]
            print(f"utilization {100 * utilization:.1f}% (target {100 * low:.0f} to {100 * high:.0f}%)")
            if not low <= utilization <= high:
                misses.append(f"utilization {100 * utilization:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")

    # Keep-outs: regions without cells, and macro halos without logic
    boxes = {}
    for name, (master, place) in components.items():
        if place and master in sizes:
            boxes[name] = box_of(place, sizes[master])
        elif not place:
            misses.append(f"{name} is not placed")
    for (x0, y0, x1, y1), _ in target["keepouts"]:
        for name, box in boxes.items():
            if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                misses.append(f"{name} lies in the keep-out {x0:g},{y0:g} to {x1:g},{y1:g}")
        for name, pin in pins.items():
            if pin["location"] and x0 <= pin["location"][0] <= x1 and y0 <= pin["location"][1] <= y1:
                misses.append(f"pin {name} lies in the keep-out")
    halo = target["macro_halo_um"]
    if halo:
        logic = [(n, b) for n, b in boxes.items() if n not in macros and not components[n][0].startswith("TAPCELL")]
        for name in macros:
            mx0, my0, mx1, my1 = boxes[name]
            inner = halo - 0.05
            for other, box in logic:
                if box[0] < mx1 + inner and box[2] > mx0 - inner and box[1] < my1 + inner and box[3] > my0 - inner:
                    misses.append(f"{other} lies within {halo:g} um of macro {name}")

    # Pin edges, for signal pins
    edge_of = {}
    for name, pin in pins.items():
        if pin["special"] or not pin["location"]:
            continue
        x, y = pin["location"]
        distances = {"W": x - die_x0, "E": die_x1 - x, "S": y - die_y0, "N": die_y1 - y}
        edge_of[name] = min(distances, key=distances.get)
        plain = re.sub(r"\\?\[.*", "", name)
        wanted = next((edge for pattern, edge in target["pin_edges"] if fnmatch.fnmatch(plain, pattern)), None)
        if wanted and edge_of[name] != wanted:
            misses.append(f"pin {name} on the {edge_of[name]} edge, not {wanted}")
        if target["pin_cluster_um"] and x < die_x1 - target["pin_cluster_um"]:
            misses.append(f"pin {name} at x {x:.1f}, outside the cluster at the east end")

    # Macros: orientation, pins facing logic, the data flow's order
    instance_orients = target.get("instance_orientations", {})
    for name, (master, place) in macros.items():
        orient = DEF_ORIENT[place[2]]
        allowed = target["macro_orientations"][master]
        if name in instance_orients and orient != instance_orients[name]:
            misses.append(f"macro {name} is {orient}, not {instance_orients[name]}")
        if allowed and orient not in allowed:
            misses.append(f"macro {name} ({master}) is {orient}, not one of {sorted(allowed)}")
        if master.startswith("fake") and orient in ("R0", "MY", "MX", "R180"):
            x0, y0, x1, y1 = boxes[name]
            west = orient in ("R0", "MX")
            edge = x0 if west else x1
            gap = edge - die_x0 if west else die_x1 - edge
            for other, box in boxes.items():
                if other in macros and other != name and box[1] < y1 and box[3] > y0:
                    if west and box[2] <= edge:
                        gap = min(gap, edge - box[2])
                    if not west and box[0] >= edge:
                        gap = min(gap, box[0] - edge)
            if gap < 10.0:
                misses.append(f"pins of macro {name} face a wall {gap:.1f} um away")
    if target["nearer_pins"]:
        signal = [p["location"] for p in pins.values() if not p["special"] and p["location"]]
        cx = sum(x for x, _ in signal) / len(signal)
        cy = sum(y for _, y in signal) / len(signal)
        mean = {}
        for master in target["nearer_pins"]:
            own = [boxes[n] for n, c in macros.items() if c[0] == master]
            mean[master] = sum(abs((b[0] + b[2]) / 2 - cx) + abs((b[1] + b[3]) / 2 - cy) for b in own) / len(own)
        ordered = sorted(mean, key=mean.get)
        if ordered != target["nearer_pins"]:
            misses.append(f"macros nearest the pins are {ordered[0]}, not {target['nearer_pins'][0]}")

    # Scan chains, traced from each scan input through buffers and flops
    misses += check_chains(target, chains_setting, components, pins, nets)
    return misses


def check_chains(target, chains_setting, components, pins, nets):
    misses = []
    if chains_setting != target["chains"]:
        misses.append(f"flow stitches {chains_setting} chains, the level has {target['chains']}")
    sinks = defaultdict(list)
    net_of = {}
    for net, info in nets.items():
        for inst, pin in info["terms"]:
            sinks[net].append((inst, pin))
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in pins.items()}
    ends = {pin["net"]: name for name, pin in pins.items() if re.match(r"scan_out", name)}

    flops = {n for n, (m, _) in components.items() if SCAN_MASTERS.match(m)}
    seen = set()
    found = 0
    for chain in range(target["first_chain"], target["first_chain"] + target["chains"]):
        start = f"scan_in\\[{chain}\\]" if f"scan_in\\[{chain}\\]" in port_net else f"scan_in[{chain}]"
        net = port_net.get(start)
        length = 0
        ended = None
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            if net in ends:
                ended = ends[net]
            step = None
            frontier, visited = [net], set()
            while frontier and step is None:
                current = frontier.pop()
                visited.add(current)
                for inst, pin in sinks[current]:
                    master = components.get(inst, ("", None))[0]
                    if inst in flops and pin == "SI":
                        step = inst
                        break
                    if BUFFER_MASTERS.match(master) and pin == "A":
                        following = net_of.get((inst, "Y"))
                        if following and following not in visited:
                            if following in ends:
                                ended = ends[following]
                            frontier.append(following)
            if step is None or step in seen:
                break
            seen.add(step)
            length += 1
            net = net_of.get((step, "QN"))
        if ended is None:
            misses.append(f"chain {chain} does not reach a scan output")
        elif length:
            found += 1
            print(f"chain {chain}: {length} flops to {ended}")
    if found != target["chains"]:
        misses.append(f"{found} chains traced, {target['chains']} wanted")
    if flops - seen:
        misses.append(f"{len(flops - seen)} scan flops are on no chain")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--clock-layers")
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    layer_ranges = {"signals": args.signal_layers, "clocks": args.clock_layers}
    misses = check(args.level, design, sizes, layer_ranges, args.chains)
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{args.level}: {'floorplan checks pass' if not misses else f'{len(misses)} floorplan checks fail'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
