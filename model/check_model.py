#!/usr/bin/env python3
"""Checks of the reference model against figures worked out by hand from the specification."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from binner_model import (ALWAYS, WRITE_ERROR, Bases, Edge, Geometry, Record,  # noqa: E402
                          StatusRegister, bin_frame, init_done_after_clear, memory_image,
                          read_lists, triangle_record)

failures = []


def walk_edges(banks, count=4, start=0):
    """Issue edges of the walker for tiles in the given head banks, first to last.

    A bank issued at edge e is blocked at e + 2, the bank issued last goes
    again while it can, and otherwise the next bank in turn issues. The walk
    begins at the bank that the walk before issued last.
    """
    left = [banks.count(bank) for bank in range(count)]
    issued = {}
    last = start
    edge = 0
    while sum(left):
        ready = [bank for bank in range(count) if left[bank] and issued.get(edge - 2) != bank]
        order = [last] + [(last + step) % count for step in range(1, count)]
        choice = next((bank for bank in order if bank in ready), None)
        if choice is not None:
            issued[edge] = choice
            left[choice] -= 1
            last = choice
        edge += 1
    return edge - min(issued)


def bank_spread(rule, rows, length=8, count=4):
    """Worst count in one bank and longest walk over windows of consecutive tiles of one slice."""
    lines = {"anti-diagonal": [], "main diagonal": [], "column": [], "row": []}
    for k in range(64 + rows - 1):
        lines["anti-diagonal"].append([(tx, k - tx) for tx in range(64) if 0 <= k - tx < rows])
    for d in range(-rows + 1, 64):
        tiles = [(ty + d, ty) for ty in range(rows) if 0 <= ty + d < 64]
        for target in range(4):
            lines["main diagonal"].append([tile for tile in tiles if sum(tile) % 4 == target])
    for tx in range(64):
        for target in range(4):
            lines["column"].append([(tx, ty) for ty in range(rows) if (tx + ty) % 4 == target])
    for ty in range(rows):
        for target in range(4):
            lines["row"].append([(tx, ty) for tx in range(64) if (tx + ty) % 4 == target])
    spread = {}
    for kind, kind_lines in lines.items():
        worst = edges = 0
        for line in kind_lines:
            for start in range(len(line) - length + 1):
                banks = [rule(tx, ty) for tx, ty in line[start:start + length]]
                worst = max(worst, max(banks.count(bank) for bank in range(count)))
                edges = max(edges, max(walk_edges(banks, count, start) for start in range(count)))
        spread[kind] = (worst, edges)
    return spread


if "--bank-rules" in sys.argv[1:]:
    four_banks = {
        "(ty + ty/4 + q) mod 4": lambda tx, ty: (ty + ty // 4 + tx // 4) % 4,
        "(ty + ty/4 + 3q) mod 4": lambda tx, ty: (ty + ty // 4 + 3 * (tx // 4)) % 4,
        "(3ty + ty/4 + 3q) mod 4": lambda tx, ty: (3 * ty + ty // 4 + 3 * (tx // 4)) % 4,
        "q[1:0] ^ ty[1:0] ^ ty[3:2]": lambda tx, ty: (tx // 4) % 4 ^ ty % 4 ^ (ty // 4) % 4,
        "q[1:0] ^ ty[1:0] ^ ty[3:2], each swapped": lambda tx, ty: (
            (tx // 4) % 4 ^ (ty % 4 >> 1 | (ty % 2) << 1) ^ ((ty // 4) % 4 >> 1 | ((ty // 4) % 2) << 1)),
    }
    three_banks = {
        "(16 ty + q) mod 3": lambda tx, ty: (16 * ty + tx // 4) % 3,
        "(ty + 2 (q/4)) mod 3": lambda tx, ty: (ty + 2 * (tx // 16)) % 3,
        "(ty + q/4 + 2 (q/2)) mod 3": lambda tx, ty: (ty + tx // 16 + 2 * (tx // 8)) % 3,
        "ty mod 3": lambda tx, ty: ty % 3,
    }
    kinds = ("anti-diagonal", "main diagonal", "column", "row")
    for rows, count, rules in ((64, 4, four_banks), (48, 3, three_banks)):
        print(f"{rows * 16} tiles a slice, {count} head banks")
        print(f"{'rule':44}" + "".join(f" {kind:>16}" for kind in kinds))
        for name, rule in rules.items():
            spread = bank_spread(rule, rows, count=count)
            print(f"{name:44}" + "".join(" %16s" % ("%d of 8, %2d edges" % spread[kind]) for kind in kinds))
    sys.exit(0)


def expect(condition, text):
    if not condition:
        failures.append(text)


geometry = Geometry(1024)

# tiles and slices
expect([geometry.slice_of(tx, 5) for tx in range(4, 8)] == [1, 2, 3, 0], "row 5 rotates the quad")
expect(geometry.local_index(13, 5) == 83, "local index of (13, 5)")
expect(geometry.tile_number(13, 5) == 333, "tile number of (13, 5)")
expect({geometry.slice_of(t, 15 - t) for t in range(16)} == {3}, "anti-diagonal lies in slice 3")
expect({geometry.head_bank(0, ty) for ty in range(0, 64, 4)} == {0, 1, 2, 3}, "a column of one slice uses every head bank")
expect({geometry.head_bank(t, 15 - t) for t in range(16)} == {0, 1, 2, 3}, "an anti-diagonal uses every head bank")
expect(Geometry(768).rows == 48 and Geometry(768).tiles == 3072, "768 tiles a slice")

# head banks along diagonals: any eight consecutive tiles of one slice
spread = bank_spread(geometry.head_bank, geometry.rows)
expect(spread["anti-diagonal"] == (3, 9), f"anti-diagonal windows: worst bank and walk {spread['anti-diagonal']}")
expect(spread["main diagonal"] == (4, 8), f"main-diagonal windows: worst bank and walk {spread['main diagonal']}")

# head banks at 768 tiles: each bank and address once, and the same diagonal windows
three = Geometry(768)
places = {(three.slice_of(tx, ty), three.head_bank(tx, ty), three.head_address(tx, ty))
          for ty in range(three.rows) for tx in range(64)}
expect(len(places) == 4 * 768 and all(address < 256 for _, _, address in places), "768 tiles: every head place once")
expect({three.head_bank(tx, 8 - tx) for tx in range(9)} == {0, 1, 2}, "768 tiles: an anti-diagonal uses every head bank")
spread = bank_spread(three.head_bank, three.rows, count=3)
expect(spread["anti-diagonal"] == (3, 9), f"768 tiles: anti-diagonal windows {spread['anti-diagonal']}")
expect(spread["main diagonal"] == (3, 9), f"768 tiles: main-diagonal windows {spread['main diagonal']}")

# record format
record = Record(3, 9, 4, 6, [Edge(-5, 7, -100000), Edge(1, 0, 2), Edge(0, -1, 70000)], 0xA5, 0xDEADBEEF)
expect(Record.decode(record.encode()) == record, "record round trip")
expect(record.encode() & 0x3F == 3 and (record.encode() >> 224) == 0xDEADBEEF, "record field places")
expect((record.encode() >> 32) & 0xFFFF == 0xFFFB, "edge 0 A as 16-bit two's complement")

# coverage steps
expect(Record(3, 9, 4, 6).steps() == 9, "quads 0..2 by rows 4..6")
expect(Record(9, 3, 4, 6).steps() == 1 and Record(9, 3, 4, 6).covered(geometry) == [], "empty box")
expect(Record(0, 63, 0, 63).steps() == 1024, "full screen")
expect(len(Record(0, 63, 62, 63).covered(Geometry(768))) == 0, "rows past the last are not covered")

# edge test at the tile corner picked by the signs of A and B
expect(Edge(1, 0, -63).tile_passes(1, 0), "x = 63 reaches 63")
expect(not Edge(1, 0, -64).tile_passes(1, 0), "x = 63 misses 64")
expect(Edge(-1, 0, 32).tile_passes(1, 0), "x = 32 gives 0")
expect(not Edge(-1, 0, 31).tile_passes(1, 0), "x = 32 misses")
half = triangle_record([(0, 0), (200, 0), (0, 200)])
covered = set(half.covered(geometry))
expect((0, 0) in covered and (6, 0) in covered and (6, 6) not in covered, "triangle below its hypotenuse")
expect(Record(0, 3, 0, 0, [Edge(0, 0, -1), ALWAYS, ALWAYS]).covered(geometry) == [], "failing edge")

# blocks, lists and beats
tile = (37, 21)
records = [Record(37, 37, 21, 21) for _ in range(16 * 300)]
result = bin_frame(records, geometry)
entries = result.lists[geometry.tile_number(*tile)]
expect(len(entries) == 300 and entries[0] == (299, 0xFFFF), "300 entries, newest first")
expect(result.chunks == 43 and result.head(geometry.tile_number(*tile)) == (1, 6), "43 chunks, head fill 6")
expect(result.blocks[0].write_beats() == 9, "full block with one tile costs 9 beats")
partial = bin_frame([Record(0, 3, 0, 0)] * 5, geometry)
expect(partial.blocks[0].write_beats() == 3 + 4, "five records give three data beats")

# memory image read back as software would
rng = random.Random(7)
records = [triangle_record([(rng.randrange(2048), rng.randrange(2048)) for _ in range(3)]) for _ in range(40)]
result = bin_frame(records, geometry)
bases = Bases(block=0x1200000000, chunk=0x3400000000, head=0x5600000000, pool_base=100)
expect(read_lists(memory_image(result, bases), bases, geometry) == result.lists, "image holds every list")

# status bits and irq
status = StatusRegister()
expect(status.status == 0x200 and status.irq == 0, "STATUS resets to 0x200")
status.step(init_end=True)
expect(status.status == 0x008, "INIT_DONE set as INIT_BUSY falls")
status.write_irq_enable(0xFFFFFFFF)
expect(status.irq_enable == 0xF and status.irq == 1, "IRQ_ENABLE[3:0] and irq from INIT_DONE")
status.write_irq_enable(0x7)
expect(status.irq == 0, "INIT_DONE without its enable")
status.write_irq_enable(0x8)
status.control_reset()
expect(status.status == 0x008 and status.irq_enable == 0 and status.irq == 0,
       "a control reset keeps INIT_DONE and clears IRQ_ENABLE")
status.write_status(0x7)
expect(status.status == 0x008, "clearing the other bits keeps INIT_DONE")
status.write_status(0x8)
expect(status.status == 0x000, "writing 1 clears INIT_DONE")
status.write_status(1 << WRITE_ERROR, sets_first=1 << WRITE_ERROR)
expect(status.status == 0x004, "an error response in the clear's first cycle leaves WRITE_ERROR set")
status.write_status(1 << WRITE_ERROR, sets_second=1 << WRITE_ERROR)
expect(status.status == 0x004, "an error response in the clear's second cycle leaves WRITE_ERROR set")
status.step(frame_start=True)
status.core_reset()
expect(status.status == 0x200, "a core reset clears every status bit")
expect([init_done_after_clear(offset) for offset in range(-3, 4)] == [1, 1, 1, 1, 0, 0, 0],
       "INIT_DONE around a clear: set wins, and the clear acts in its first cycle only")

if failures:
    for text in failures:
        print(f"FAIL {text}")
    print(f"model checks: {len(failures)} failed")
    sys.exit(1)
print("model checks: all passed")
