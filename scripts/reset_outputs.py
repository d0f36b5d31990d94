#!/usr/bin/env python3
"""Four-state run of the binner from an unknown start: both resets at their
minimum lengths, idle, one register write, and no control output unknown
once its domain's reset has been released.

    reset_outputs.py --rtl FILES -I rtl --netlist TOP.v SLICE.v --models DIR
                     --macros FILES --sim "SIMULATOR OPTIONS" --out DIR
"""
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_outputs_tb.sv")


def simulate(view, sources, args, models):
    folder = os.path.join(args.out, view)
    os.makedirs(folder, exist_ok=True)
    for path in sources:
        if not os.path.isfile(path):
            print(f"MISS {view}: missing input {path}")
            return False
    print(f"{view}: {' '.join(sources)}")
    if view == "netlist":
        copies = []
        for number, path in enumerate(sources):
            copy = os.path.join(folder, f"netlist{number}_sim.v")
            gate_netlist.simulation_copy(path, copy)
            copies.append(copy)
        sources = copies
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(f"-I{path}" for path in args.include) + "\n")
        out.write("\n".join(models + args.macros + sources + [HARNESS]) + "\n")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "reset_outputs_tb"]
    with open(os.path.join(folder, "sim.cmd"), "w") as out:
        out.write(shlex.join(command) + "\n")
    log_path = os.path.join(folder, "sim.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"MISS {view}: simulation ran past {args.timeout} s")
        return False
    except OSError as error:
        print(f"MISS {view}: simulator did not start: {error}")
        return False

    log = open(log_path).read()
    done = re.search(r"^RESET CHECK DONE cycle (\d+) unknown (\d+) before release (\d+)", log, re.M)
    if status != 0 or not done:
        print(f"MISS {view}: simulation ended with status {status} before its end, see {log_path}")
        print("\n".join(log.splitlines()[-10:]))
        return False
    for name, cycle in re.findall(r"^RELEASE (\S+) cycle (\d+)", log, re.M):
        print(f"{view}: {name} released after clk cycle {cycle}")
    print(f"{view}: {done.group(3)} unknown samples of control outputs while in reset")
    ok = True
    write = re.search(r"^WRITE (DONE|TIMEOUT) cycle (\d+)", log, re.M)
    if write and write.group(1) == "DONE":
        print(f"{view}: CONTROL write answered by clk cycle {write.group(2)}")
    else:
        print(f"MISS {view}: the CONTROL write got no response")
        ok = False
    counts = dict(re.findall(r"^UNKNOWN COUNT (\S+) (\d+)", log, re.M))
    for name, cycle, value in re.findall(r"^UNKNOWN (\S+) cycle (\d+) value (\S+)", log, re.M):
        print(f"MISS {view}: {name} is {value} after its reset, first at clk cycle {cycle}, "
              f"{counts.get(name, '?')} samples in all")
    total = int(done.group(2))
    print(f"{view}: {done.group(1)} clk cycles, {total} unknown samples of control outputs after reset")
    return ok and total == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("-I", dest="include", action="append", default=[])
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--sim", required=True, help="simulator command line, before the files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    views = [(name, files) for name, files in (("rtl", args.rtl), ("netlist", args.netlist)) if files]
    ok = bool(views)
    if not views:
        print("MISS nothing to simulate")
    try:
        models = gate_netlist.kit_models(args.models)
    except FileNotFoundError as error:
        print(f"MISS {error}")
        models, ok = [], False
    for path in args.macros:
        if not os.path.isfile(path):
            print(f"MISS missing macro model {path}")
            ok = False
    if ok:
        for view, files in views:
            ok = simulate(view, files, args, models) and ok
    print(f"reset_outputs {' and '.join(view for view, _ in views)}: {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
