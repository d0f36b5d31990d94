#!/usr/bin/env python3
"""Checks of the reference model against figures worked out by hand from the specification."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from binner_model import (ALWAYS, Bases, Edge, Geometry, Record, bin_frame,  # noqa: E402
                          memory_image, read_lists, triangle_record)

failures = []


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

if failures:
    for text in failures:
        print(f"FAIL {text}")
    print(f"model checks: {len(failures)} failed")
    sys.exit(1)
print("model checks: all passed")
