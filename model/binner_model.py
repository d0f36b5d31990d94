"""Reference model of the Junglefowl-TE binner, as seen at its ports and in memory."""

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

TILE_PIXELS = 32
TILE_COLUMNS = 64
SLICES = 4
BLOCK_RECORDS = 16
BLOCK_BYTES = 512
CHUNK_BYTES = 64
CHUNK_ENTRIES = 7
HEAD_ENTRY_BYTES = 8
BEAT_BYTES = 64


def read_tiles_per_slice(root):
    text = Path(root, "rtl", "binner_config.vh").read_text()
    match = re.search(r"`define\s+TILES_PER_SLICE\s+(\d+)", text)
    if not match:
        raise ValueError("TILES_PER_SLICE not found in rtl/binner_config.vh")
    return int(match.group(1))


@dataclass(frozen=True)
class Geometry:
    tiles_per_slice: int = 1024

    @property
    def rows(self):
        return self.tiles_per_slice // 16

    @property
    def tiles(self):
        return self.rows * TILE_COLUMNS

    def slice_of(self, tx, ty):
        return (tx + ty) % SLICES

    def local_index(self, tx, ty):
        return ty * 16 + tx // 4

    def tile_number(self, tx, ty):
        return ty * TILE_COLUMNS + tx

    def tile_of(self, number):
        return number % TILE_COLUMNS, number // TILE_COLUMNS

    def head_bank(self, tx, ty):
        if self.tiles_per_slice == 768:
            return (ty + 2 * (tx // 16)) % 3
        return (ty + ty // 4 + 3 * (tx // 4)) % 4

    def head_address(self, tx, ty):
        if self.tiles_per_slice == 768:
            return 16 * (ty // 3) + tx // 4
        return 4 * ty + tx // 16


# Records

def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Edge:
    a: int
    b: int
    c: int

    def value(self, x, y):
        return self.a * x + self.b * y + self.c

    def tile_passes(self, tx, ty):
        xs = TILE_PIXELS * tx + (TILE_PIXELS - 1 if self.a > 0 else 0)
        ys = TILE_PIXELS * ty + (TILE_PIXELS - 1 if self.b > 0 else 0)
        return self.value(xs, ys) >= 0


ALWAYS = Edge(0, 0, 0)


@dataclass
class Record:
    tx_min: int
    tx_max: int
    ty_min: int
    ty_max: int
    edges: list = field(default_factory=lambda: [ALWAYS, ALWAYS, ALWAYS])
    reserved: int = 0
    prim_id: int = 0

    def encode(self):
        word = self.tx_min & 0x3F
        word |= (self.tx_max & 0x3F) << 6
        word |= (self.ty_min & 0x3F) << 12
        word |= (self.ty_max & 0x3F) << 18
        word |= (self.reserved & 0xFF) << 24
        for number, edge in enumerate(self.edges):
            base = 32 + 64 * number
            word |= (edge.a & 0xFFFF) << base
            word |= (edge.b & 0xFFFF) << (base + 16)
            word |= (edge.c & 0xFFFFFFFF) << (base + 32)
        word |= (self.prim_id & 0xFFFFFFFF) << 224
        return word

    @classmethod
    def decode(cls, word):
        edges = []
        for number in range(3):
            base = 32 + 64 * number
            edges.append(Edge(_signed(word >> base, 16),
                              _signed(word >> (base + 16), 16),
                              _signed(word >> (base + 32), 32)))
        return cls(word & 0x3F, (word >> 6) & 0x3F, (word >> 12) & 0x3F,
                   (word >> 18) & 0x3F, edges, (word >> 24) & 0xFF,
                   (word >> 224) & 0xFFFFFFFF)

    def box_empty(self):
        return self.tx_min > self.tx_max or self.ty_min > self.ty_max

    def steps(self):
        if self.box_empty():
            return 1
        return (self.tx_max // 4 - self.tx_min // 4 + 1) * (self.ty_max - self.ty_min + 1)

    def covered(self, geometry):
        """Covered tiles in walk order: rows, then quads, then lanes."""
        if self.box_empty():
            return []
        tiles = []
        for ty in range(self.ty_min, self.ty_max + 1):
            if ty >= geometry.rows:
                continue
            for quad in range(self.tx_min // 4, self.tx_max // 4 + 1):
                for lane in range(4):
                    tx = 4 * quad + lane
                    if not self.tx_min <= tx <= self.tx_max:
                        continue
                    if all(edge.tile_passes(tx, ty) for edge in self.edges):
                        tiles.append((tx, ty))
        return tiles


def edges_from_triangle(points):
    """Edge functions that are >= 0 inside a triangle given in either winding."""
    (x0, y0), (x1, y1), (x2, y2) = points
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area < 0:
        (x1, y1), (x2, y2) = (x2, y2), (x1, y1)
    edges = []
    for (xa, ya), (xb, yb) in (((x0, y0), (x1, y1)), ((x1, y1), (x2, y2)), ((x2, y2), (x0, y0))):
        a = ya - yb
        b = xb - xa
        c = xa * yb - xb * ya
        edges.append(Edge(a, b, c))
    return edges


def triangle_record(points, prim_id=0, reserved=0):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return Record(max(0, min(xs)) // TILE_PIXELS, min(2047, max(xs)) // TILE_PIXELS,
                  max(0, min(ys)) // TILE_PIXELS, min(2047, max(ys)) // TILE_PIXELS,
                  edges_from_triangle(points), reserved, prim_id)


# Frames and blocks

@dataclass
class Block:
    number: int
    records: list
    masks: dict = field(default_factory=dict)

    @property
    def touched(self):
        return len(self.masks)

    def steps(self):
        return sum(record.steps() for record in self.records)

    def data_beats(self):
        return math.ceil(len(self.records) / 2)

    def write_beats(self):
        return self.data_beats() + self.touched


@dataclass
class FrameResult:
    geometry: Geometry
    blocks: list
    lists: dict

    @property
    def steps(self):
        return sum(block.steps() for block in self.blocks)

    @property
    def write_beats(self):
        return sum(block.write_beats() for block in self.blocks)

    @property
    def entries(self):
        return sum(len(entries) for entries in self.lists.values())

    @property
    def chunks(self):
        return sum(math.ceil(len(entries) / CHUNK_ENTRIES) for entries in self.lists.values())

    @property
    def writes(self):
        return self.write_beats + self.geometry.tiles

    def bound_cycles(self):
        return max(self.steps, self.write_beats)

    def head(self, tile):
        entries = self.lists.get(tile, [])
        if not entries:
            return 0, 0
        return 1, (len(entries) - 1) % CHUNK_ENTRIES + 1


def bin_frame(records, geometry):
    """Blocks of up to 16 records in arrival order, and every tile's list, newest first."""
    blocks = []
    for start in range(0, len(records), BLOCK_RECORDS):
        block = Block(len(blocks), records[start:start + BLOCK_RECORDS])
        for slot, record in enumerate(block.records):
            for tx, ty in record.covered(geometry):
                tile = geometry.tile_number(tx, ty)
                block.masks[tile] = block.masks.get(tile, 0) | (1 << slot)
        blocks.append(block)
    lists = {}
    for block in blocks:
        for tile, mask in block.masks.items():
            lists.setdefault(tile, []).insert(0, (block.number, mask))
    return FrameResult(geometry, blocks, lists)


# Memory image

@dataclass
class Bases:
    block: int
    chunk: int
    head: int
    pool_base: int = 1


def entry_word(bases, block_number, mask):
    return ((bases.block + BLOCK_BYTES * block_number) & ((1 << 40) - 1)) << 16 | mask


def memory_image(result, bases):
    """Byte image of one frame's writes, with chunks numbered in tile order from the pool base."""
    image = {}

    def put(address, data, size):
        for offset in range(size):
            image[address + offset] = (data >> (8 * offset)) & 0xFF

    for block in result.blocks:
        for slot, record in enumerate(block.records):
            put(bases.block + BLOCK_BYTES * block.number + 32 * slot, record.encode(), 32)

    next_chunk = max(bases.pool_base, 1)
    heads = {}
    for tile in sorted(result.lists):
        oldest_first = list(reversed(result.lists[tile]))
        previous = 0
        for start in range(0, len(oldest_first), CHUNK_ENTRIES):
            chunk = next_chunk
            next_chunk += 1
            address = bases.chunk + CHUNK_BYTES * chunk
            put(address, previous, 8)
            group = oldest_first[start:start + CHUNK_ENTRIES]
            for slot, (block_number, mask) in enumerate(group, start=1):
                put(address + 8 * slot, entry_word(bases, block_number, mask), 8)
            previous = chunk
            heads[tile] = (1, len(group), chunk)

    for tile in range(result.geometry.tiles):
        valid, fill, chunk = heads.get(tile, (0, 0, 0))
        put(bases.head + HEAD_ENTRY_BYTES * tile, valid << 25 | fill << 22 | chunk, 8)
    return image


def read_lists(image, bases, geometry):
    """Walk every tile's list in a byte image, as software would."""

    def get(address):
        return sum(image.get(address + offset, 0) << (8 * offset) for offset in range(8))

    lists = {}
    for tile in range(geometry.tiles):
        head = get(bases.head + HEAD_ENTRY_BYTES * tile)
        if not (head >> 25) & 1:
            continue
        chunk = head & 0x3FFFFF
        fill = (head >> 22) & 7
        entries = []
        while chunk:
            address = bases.chunk + CHUNK_BYTES * chunk
            for slot in range(fill, 0, -1):
                word = get(address + 8 * slot)
                block_number = (((word >> 16) & ((1 << 40) - 1)) - bases.block) // BLOCK_BYTES
                entries.append((block_number, word & 0xFFFF))
            chunk = get(address) & 0x3FFFFF
            fill = CHUNK_ENTRIES
        lists[tile] = entries
    return lists


# Status and interrupt

STATUS_RESET = 0x200
FRAME_DONE = 0
POOL_EMPTY = 1
WRITE_ERROR = 2
INIT_DONE = 3
FRAME_ACTIVE = 8
INIT_BUSY = 9
STICKY_BITS = 0x00F
IRQ_SOURCES = 0x00F


class StatusRegister:
    """STATUS, IRQ_ENABLE and irq as software sees them, stepped one clk cycle at a time.

    A sticky bit is set by its event and cleared by a write of 1, whose level reaches the
    core for two clk cycles and acts in the first only. A set in the cycle of a clear wins.
    """

    def __init__(self):
        self.status = STATUS_RESET
        self.irq_enable = 0
        self.clear_level = 0

    def core_reset(self):
        self.status = STATUS_RESET
        self.clear_level = 0

    def control_reset(self):
        self.irq_enable = 0

    def write_irq_enable(self, value):
        self.irq_enable = value & IRQ_SOURCES

    def step(self, sets=0, clear=0, init_end=False, frame_start=False, frame_end=False):
        if init_end:
            self.status &= ~(1 << INIT_BUSY)
            sets |= 1 << INIT_DONE
        if frame_start:
            self.status |= 1 << FRAME_ACTIVE
        if frame_end:
            self.status &= ~(1 << FRAME_ACTIVE)
            sets |= 1 << FRAME_DONE
        first = clear & ~self.clear_level
        self.clear_level = clear
        sticky = (self.status & STICKY_BITS & ~first) | (sets & STICKY_BITS)
        self.status = (self.status & ~STICKY_BITS) | sticky

    def write_status(self, value, sets_first=0, sets_second=0):
        """A write of 1s to STATUS, with the sets that meet the two cycles of its level."""
        clear = value & STICKY_BITS
        self.step(sets=sets_first, clear=clear)
        self.step(sets=sets_second, clear=clear)
        self.step()

    @property
    def irq(self):
        return int(self.status & self.irq_enable & IRQ_SOURCES != 0)


def init_done_after_clear(offset):
    """INIT_DONE once a STATUS write of bit 3 has met head initialisation's end, the first
    cycle of the clear lying offset cycles after the cycle in which INIT_BUSY falls."""
    status = StatusRegister()
    start = max(0, -offset)
    for cycle in range(start + max(offset, 0) + 4):
        clear = 1 << INIT_DONE if start + offset <= cycle <= start + offset + 1 else 0
        status.step(clear=clear, init_end=cycle == start)
    return status.status >> INIT_DONE & 1
