#!/usr/bin/env python3
"""Input cones of the ECO's changed registers, as an edit list for the layout.

Reads the frozen top's synthesized netlist and the patched one, takes the
registers that eco/registers.txt names, and writes Tcl for eco/eco_layout.tcl:
the gates of each register's input cone in the patched netlist, back to
register outputs, ports and macro pins, which the layout already has.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^DFFHQNx\d_ASAP7_75t_\w+$")
LEAF_MASTERS = re.compile(r"^(bin_slice|fakeram\w*|fakeregfile\w*|ICG\w*)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = clean(name)
                bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                if high:
                    self.widths[name] = (int(high), int(low))
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, expression in PIN.findall(pins + ","):
                for bit_pin, net in self.expand(pin, expression):
                    connections[bit_pin] = net
            self.cells[name] = (master, connections)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def expand(self, pin, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            nets = [clean(part) for part in expression.strip("{} \n").split(",")]
            width = len(nets)
            return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]
        net = clean(expression)
        if net in self.widths:
            high, low = self.widths[net]
            return [(f"{pin}[{bit}]", f"{net}[{bit}]") for bit in range(high, low - 1, -1)]
        return [(pin, net)]

    @staticmethod
    def is_output(master, pin):
        base = pin.split("[")[0]
        if REGISTER.match(master):
            return base == "QN"
        if master.startswith(("bin_slice", "fake")):
            return base in MACRO_OUTPUTS.get(master, ())
        if master.startswith("ICG"):
            return base == "GCLK"
        return base in ("Y", "QN", "Q", "CON", "SN", "H", "L")


# Output pins of the macros and the slice, from their Liberty views
MACRO_OUTPUTS = {}


def read_liberty_outputs(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    outputs = set()
    for kind, name, body in re.findall(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", text):
        if re.search(r"direction\s*:\s*\"?output", body):
            outputs.add(name.split("[")[0])
    MACRO_OUTPUTS[cell] = outputs


def read_registers(path):
    record = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            record[fields[0]] = (fields[2], fields[3], fields[4])
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views of the macros and the slice")
    args = parser.parse_args()

    for path in args.liberty:
        read_liberty_outputs(path)

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_record = read_registers(args.old + ".registers")
    new_record = read_registers(args.new + ".registers")

    changed = []
    for line in open(args.registers):
        line = line.split("#")[0].split()
        if line:
            changed.append((line[0], line[1] if len(line) > 1 else None))

    # Registers of the patched netlist that the frozen one lacks must all be named.
    new_instances = {source for source in new_record if source not in old_record}
    named = {source for source, _ in changed}
    unnamed = sorted(new_instances - named)
    if unnamed:
        raise SystemExit(f"new registers not named in {args.registers}: {' '.join(unnamed)}")

    # Registers are leaves where both netlists have them with one polarity.
    instance_source = {}
    for source, (instance, pin, polarity) in new_record.items():
        instance_source[instance] = source
        if source in old_record and old_record[source][2] != polarity:
            raise SystemExit(f"register {source} changed polarity")

    lines = ["# Generated by eco/eco_cones.py from the frozen and the patched synthesis; do not edit."]
    net_names = {}
    cell_names = {}
    leaves = {}
    counts = defaultdict(int)
    reused = set()

    # Gates of the patched netlist that the frozen one has too, with the same
    # cell on the same inputs, are found from the registers and ports forward,
    # and the cones stop at their outputs.
    old_gates = {}
    for cell, (master, connections) in old.cells.items():
        if REGISTER.match(master) or LEAF_MASTERS.match(master):
            continue
        inputs = tuple(sorted((pin, net) for pin, net in connections.items() if not old.is_output(master, pin)))
        outputs = [(pin, net) for pin, net in connections.items() if old.is_output(master, pin)]
        if len(outputs) == 1:
            old_gates[(master, inputs)] = (cell, outputs[0][0], outputs[0][1])
    matched = {}

    def match(net):
        """The frozen netlist's net that equals this net of the patched one, or None."""
        if net in matched:
            return matched[net]
        matched[net] = None
        driver = new.driver.get(net)
        if driver is None:
            result = net if net in new.inputs and net in old.inputs else None
        else:
            cell, pin = driver
            master, connections = new.cells[cell]
            if REGISTER.match(master) or LEAF_MASTERS.match(master):
                result = None
                if cell in old.cells and old.cells[cell][0] == master:
                    result = old.cells[cell][1].get(pin)
                if REGISTER.match(master) and instance_source.get(cell) in named and instance_source.get(cell) not in old_record:
                    result = None
            else:
                result = None
                inputs = []
                for cell_pin, cell_net in connections.items():
                    if new.is_output(master, cell_pin):
                        continue
                    old_net = match(cell_net)
                    if old_net is None:
                        break
                    inputs.append((cell_pin, old_net))
                else:
                    result = old_gates.get((master, tuple(sorted(inputs))))
        if isinstance(result, tuple):
            cell, pin, old_net = result
            matched[net] = ("gate", cell, pin, old_net)
            return old_net
        matched[net] = result
        return result

    def net_of(net):
        if net in net_names:
            return net_names[net]
        if match(net) is not None and isinstance(matched[net], tuple):
            _, cell, pin, _ = matched[net]
            name = f"pin:{cell}/{pin}"
            if name not in leaves:
                leaves[name] = f"eco_leaf {len(leaves)} pin {{{cell}}} {pin}"
                reused.add(cell)
            return name
        driver = new.driver.get(net)
        if driver is None:
            if net not in new.inputs:
                raise SystemExit(f"net {net} has no driver and is no input")
            name = f"port:{net}"
            if name not in leaves:
                leaves[name] = f"eco_leaf {len(leaves)} port {{{net}}}"
            return name
        cell, pin = driver
        master, connections = new.cells[cell]
        if REGISTER.match(master) or LEAF_MASTERS.match(master):
            source = instance_source.get(cell)
            if REGISTER.match(master) and source in named and source not in old_record:
                return f"flop:{cell}"
            if cell not in old.cells:
                raise SystemExit(f"leaf {cell} of the cone is not in the frozen netlist")
            name = f"pin:{cell}/{pin}"
            if name not in leaves:
                leaves[name] = f"eco_leaf {len(leaves)} pin {{{cell}}} {pin}"
            return name
        # a gate of the cone
        if cell not in cell_names:
            index = len(cell_names)
            cell_names[cell] = f"eco_cell_{index}"
            output = f"eco_net_{index}"
            net_names[net] = output
            counts[master] += 1
            inputs = []
            for cell_pin, cell_net in sorted(connections.items()):
                if new.is_output(master, cell_pin):
                    continue
                inputs.append((cell_pin, net_of(cell_net)))
            lines.append(f"eco_cell {cell_names[cell]} {master} {pin} {output} {{{' '.join(f'{p} {n}' for p, n in inputs)}}}")
        return net_names[net]

    flops = []
    for source, sibling in changed:
        if source not in new_record:
            raise SystemExit(f"register {source} is not in the patched netlist")
        instance, pin, _ = new_record[source]
        master, connections = new.cells[instance]
        driven = net_of(connections["D"])
        if source in old_record:
            if old_record[source][0] != instance:
                raise SystemExit(f"register {source} is {old_record[source][0]} in the frozen netlist")
            lines.append(f"eco_drive {{{instance}}} {driven}")
        else:
            if sibling is None or sibling not in new_record or sibling not in old_record:
                raise SystemExit(f"new register {source} needs a sibling that both netlists have")
            sibling_instance = new_record[sibling][0]
            if new.cells[sibling_instance][1]["CLK"] != connections["CLK"]:
                raise SystemExit(f"new register {source} is not on the clock of {sibling}")
            flops.append(f"eco_flop {{{instance}}} {master} {{{sibling_instance}}} {driven}")

    # Gates of the frozen netlist that only the changed registers' old inputs
    # read die with them, but for those that the new cones reuse.
    dead = set()
    released = [old.cells[old_record[source][0]][1]["D"] for source, _ in changed if source in old_record]
    changed_pins = {(old_record[source][0], "D") for source, _ in changed if source in old_record}
    while released:
        net = released.pop()
        driver = old.driver.get(net)
        if driver is None:
            continue
        cell = driver[0]
        master, connections = old.cells[cell]
        if cell in dead or cell in reused or REGISTER.match(master) or LEAF_MASTERS.match(master):
            continue
        if any((load not in changed_pins and load[0] not in dead) for load in old.loads[net]) or net in old.outputs:
            continue
        dead.add(cell)
        released += [cell_net for cell_pin, cell_net in connections.items() if not old.is_output(master, cell_pin)]

    # Nets of the frozen design whose pins the edit changes: the leaves, the
    # changed registers' inputs, the inputs of the dead gates and the clock,
    # scan enable and scan input nets of the new flops' siblings
    touched = {name for name in leaves}
    touched.update(old.cells[old_record[source][0]][1]["D"] for source, _ in changed if source in old_record)
    for cell in dead:
        master, connections = old.cells[cell]
        touched.update(f"net:{n}" for p, n in connections.items() if not old.is_output(master, p))
    for source, sibling in changed:
        if source not in old_record:
            touched.update(f"{sibling}/{pin}" for pin in ("CLK", "SE", "SI"))

    # Leaves first, then the new flops, whose outputs the cones may read, then
    # the gates in the order found and the register inputs
    body = [line for line in lines[1:]]
    text = [lines[0]] + list(leaves.values()) + flops + body
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(text) + "\n")

    print(f"cones: {len(changed)} registers, {len(flops)} of them new; {len(cell_names)} gates, {len(leaves)} leaves, "
          f"{len(reused)} of them outputs of the frozen netlist's gates")
    print(f"cones: {len(dead)} gates of the frozen netlist die: {' '.join(sorted(dead))}")
    print(f"cones: {len(touched)} nets of the frozen design change their pins, at most")
    for master in sorted(counts):
        print(f"cones: {counts[master]:4d} {master}")


if __name__ == "__main__":
    sys.exit(main())
