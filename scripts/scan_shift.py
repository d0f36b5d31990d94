#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a level's gate netlist.

    scan_shift.py --level binner --netlist TOP.v SLICE.v --chains 16 --models DIR
                  --macros tb/macros/*.v --sim "SIMULATOR OPTIONS" --out DIR
"""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
SHIFT_PERIOD_NS = 10
EXTRA_EDGES = 64


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.graphs = {}
        self.chains = {}

    def graph(self, module):
        if module.name in self.graphs:
            return self.graphs[module.name]
        sinks = defaultdict(list)
        for master, instance, pins in module.instances:
            child = self.modules.get(master)
            pinmap = dict(bit for pin, bits in pins.items() for bit in gate_netlist.pin_bits(pin, bits, child))
            if SCAN_FLOP.match(master) and "SI" in pinmap:
                sinks[pinmap["SI"]].append(("flop", instance, pinmap.get("QN")))
            elif BUFFER.match(master) and "A" in pinmap and "Y" in pinmap:
                sinks[pinmap["A"]].append(("wire", pinmap["Y"], 0))
            elif INVERTER.match(master) and "A" in pinmap and "Y" in pinmap:
                sinks[pinmap["A"]].append(("wire", pinmap["Y"], 1))
            elif child is not None:
                for pin_bit, net in pinmap.items():
                    if pin_bit.startswith("scan_in"):
                        sinks[net].append(("block", instance, (child, pin_bit, pinmap)))
        for left, right in module.assigns:
            sinks[right].append(("wire", left, 0))
        ends = {bit for bit in module.port_bits("output") if bit.startswith("scan_out")}
        self.graphs[module.name] = (sinks, ends)
        return sinks, ends

    def next_steps(self, module, net):
        """What a chain net reaches through buffers and inverters: scan
        inputs of flops or blocks, or a scan output, with the inversions."""
        sinks, ends = self.graph(module)
        found, seen, frontier = [], set(), [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ends:
                found.append(("end", current, None, parity))
            for kind, first, second in sinks.get(current, []):
                if kind == "wire":
                    frontier.append((first, parity ^ second))
                else:
                    found.append((kind, first, second, parity))
        return found

    def chain(self, module, start):
        """Length, inversions, end port and members of the chain that starts
        at the scan input bit start."""
        key = (module.name, start)
        if key in self.chains:
            return self.chains[key]
        net, parity, members = start, 0, []
        limit = self.flop_count(module) + 1
        while True:
            steps = self.next_steps(module, net)
            if len(steps) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _, _ in steps) or "nothing"
                raise ChainError(f"{module.name}: chain from {start} reaches {what} after {len(members)} flops")
            kind, name, data, step_parity = steps[0]
            parity ^= step_parity
            if kind == "end":
                result = (len(members), parity, name, members)
                self.chains[key] = result
                return result
            if kind == "flop":
                members.append(name)
                parity ^= 1
                net = data
            else:
                child, pin_bit, pinmap = data
                length, inner_parity, inner_end, inner_members = self.chain(child, pin_bit)
                members += [f"{name}/{member}" for member in inner_members]
                parity ^= inner_parity
                net = pinmap.get(inner_end)
            if net is None or len(members) > limit:
                raise ChainError(f"{module.name}: chain from {start} stops at {name}")

    def flop_count(self, module):
        count = 0
        for master, _, _ in module.instances:
            if FLOP.match(master):
                count += 1
            elif master in self.modules:
                count += self.flop_count(self.modules[master])
        return count


def harness(top, chains, edges, seed):
    width = len(top.bits("scan_in"))
    out_width = len(top.bits("scan_out"))
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "",
             f"    localparam EDGES = {edges};", "",
             "    reg clk = 1'b0;",
             f"    reg [{width - 1}:0] scan_in = '0;",
             f"    wire [{out_width - 1}:0] scan_out;",
             f"    reg [EDGES-1:0] pattern [0:{len(chains) - 1}];", ""]
    connections = []
    for port in top.ports:
        if top.direction.get(port) != "input":
            continue
        if port == "clk":
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"        .{port}({value})")
    connections.append("        .scan_out(scan_out)")
    lines += [f"    {top.name} dut (", ",\n".join(connections), "    );", ""]

    lines += ["    integer edge_count;", "", "    initial begin"]
    for number, chain in enumerate(chains):
        bits = "".join(str(generator.randint(0, 1)) for _ in range(edges))
        lines.append(f"        pattern[{number}] = {edges}'b{bits[::-1]};")
    lines.append("")
    lines.append("        for (edge_count = 1; edge_count <= EDGES; edge_count = edge_count + 1) begin")
    for number, chain in enumerate(chains):
        lines.append(f"            scan_in[{chain['in']}] = pattern[{number}][edge_count - 1];")
    lines += [f"            #{SHIFT_PERIOD_NS // 2} clk = 1'b1;", f"            #{SHIFT_PERIOD_NS // 2} clk = 1'b0;"]
    for number, chain in enumerate(chains):
        output = f"scan_out[{chain['out']}]"
        length = chain["length"]
        expected = f"(pattern[{number}][edge_count - {length}] ^ 1'b{chain['parity']})"
        lines += [f"            if (edge_count < {length}) begin",
                  f"                if ({output} !== 1'bx) $display(\"EARLY {number} %0d %b\", edge_count, {output});",
                  f"            end else if ({output} !== {expected}) begin",
                  f"                $display(\"WRONG {number} %0d %b %b\", edge_count, {output}, {expected});",
                  "            end"]
    lines += ["        end", "        $display(\"SHIFT DONE %0d\", EDGES);", "        $finish;", "    end", "",
              "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--sim", required=True, help="simulator command line, before the files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    verdict = run(args)
    print(f"scan_shift {args.level}: {'PASS' if verdict else 'FAIL'}")
    sys.exit(0 if verdict else 1)


def run(args):
    os.makedirs(args.out, exist_ok=True)
    for path in args.netlist + args.macros:
        if not os.path.isfile(path):
            print(f"missing input {path}")
            return False
    try:
        models = gate_netlist.kit_models(args.models)
    except FileNotFoundError as error:
        print(error)
        return False

    # Chains from the netlist
    modules = {}
    for path in args.netlist:
        found = gate_netlist.read(path)
        print(f"read {path}: modules {', '.join(sorted(found))}")
        modules.update(found)
    if args.level not in modules:
        print(f"no module {args.level} in the netlists")
        return False
    top = modules[args.level]
    tracer = Tracer(modules)
    chains, ok = [], True
    for bit in top.bits("scan_in")[::-1][:args.chains]:
        try:
            length, parity, end, members = tracer.chain(top, bit)
        except ChainError as error:
            print(f"MISS {error}")
            ok = False
            continue
        chains.append({"in": int(re.search(r"\[(\d+)\]", bit).group(1)), "out": int(re.search(r"\[(\d+)\]", end).group(1)),
                       "length": length, "parity": parity, "members": members, "start": bit, "end": end})
    if len(top.bits("scan_in")) < args.chains:
        print(f"MISS {args.level} has {len(top.bits('scan_in'))} scan inputs, {args.chains} chains wanted")
        ok = False
    print(f"{'chain':<14}{'end':<14}{'flops':>7}  polarity")
    for chain in chains:
        polarity = "inverted" if chain["parity"] else "same"
        print(f"{chain['start']:<14}{chain['end']:<14}{chain['length']:>7}  {polarity}")
    for chain in chains:
        if chain["length"] == 0:
            print(f"MISS {chain['start']} reaches {chain['end']} through no flop")
            ok = False
    members = [m for chain in chains for m in chain["members"]]
    flops = tracer.flop_count(top)
    print(f"flops {flops}, on chains {len(members)}")
    if len(set(members)) != len(members):
        print("MISS a flop lies on two chains")
        ok = False
    if ok and len(members) != flops:
        print(f"MISS {flops - len(members)} flops lie on no chain")
        ok = False
    if len({chain['end'] for chain in chains}) != len(chains):
        print("MISS two chains end at one scan output")
        ok = False
    if not ok or not chains:
        return False

    # Simulation copies and the harness
    sources = []
    for number, path in enumerate(args.netlist):
        copy = os.path.join(args.out, f"netlist{number}_sim.v")
        gate_netlist.simulation_copy(path, copy)
        sources.append(copy)
    edges = max(chain["length"] for chain in chains) + EXTRA_EDGES
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(harness(top, chains, edges, args.seed))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(models + args.macros + sources + [bench]) + "\n")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "scan_shift_tb"]
    print(f"simulate {edges} shift edges at {SHIFT_PERIOD_NS} ns, scan_en = test_mode = 1")
    log_path = os.path.join(args.out, "sim.log")
    with open(os.path.join(args.out, "sim.cmd"), "w") as out:
        out.write(shlex.join(command) + "\n")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"MISS simulation ran past {args.timeout} s")
        return False
    except OSError as error:
        print(f"MISS simulator did not start: {error}")
        return False
    log = open(log_path).read()
    if status != 0 or f"SHIFT DONE {edges}" not in log:
        print(f"MISS simulation ended with status {status} before the last edge, see {log_path}")
        print("\n".join(log.splitlines()[-10:]))
        return False

    # Results by chain
    early, wrong = defaultdict(list), defaultdict(list)
    for kind, number, edge in re.findall(r"^(EARLY|WRONG) (\d+) (\d+)", log, re.M):
        (early if kind == "EARLY" else wrong)[int(number)].append(int(edge))
    for number, chain in enumerate(chains):
        checked = edges - chain["length"] + 1
        line = f"{chain['start']}: {checked} bits checked at {chain['end']}"
        if early[number]:
            line += f", known before edge {chain['length']} from edge {early[number][0]}"
        if wrong[number]:
            line += f", {len(wrong[number])} wrong from edge {wrong[number][0]}"
        print(("MISS " if early[number] or wrong[number] else "") + line)
        ok = ok and not early[number] and not wrong[number]

    # Chain table of a passing shift, for the integration notes
    if ok:
        with open(os.path.join(args.out, "chains.csv"), "w") as out:
            out.write("scan_in,scan_out,flops,polarity\n")
            for chain in chains:
                polarity = "inverted" if chain["parity"] else "same"
                out.write(f"{chain['in']},{chain['out']},{chain['length']},{polarity}\n")
    return ok


if __name__ == "__main__":
    main()
