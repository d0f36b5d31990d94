====================
Junglefowl-TE binner
====================

Junglefowl-TE is the primitive-list binner of a tile-based deferred GPU. It takes culled
screen-space primitives from the clip-and-cull unit, sorts them into one list per tile of 32 x 32
pixels, and writes the lists to memory over AXI4 for the renderer to read once the frame is done.
It is built in ASAP7 for a core clock of 1.125 GHz (0.889 ns). The design has two levels, the top
``binner`` and a hardened binning slice ``bin_slice``, which the top places four times as
``u_slice0`` to ``u_slice3``. We expect about 104,000 placed cells and 36 SRAM macros in all.

The ports, registers and transfers are specified in the companion document, Junglefowl-TE
interfaces.


Data flow
=========

A primitive arrives as a 256-bit record on the ``prim_`` link at the west edge, and the top
handles it in two ways at once. The block gatherer gives it the next slot (0 to 15) of the open
block and writes it into the staging macros. The coverage engine walks the record's tile bounding
box one quad (an aligned row of four tiles) a cycle and tests the record's three edges against the
four tiles. The crossbar sends each tile's result to the slice that owns the tile, and the slice
sets bit ``slot`` of that tile's 16-bit mask for the open block.

A block closes after its 16th record or at the frame-end marker. Two cycles after the block's last
coverage result the close sequencer sends a close command to all four slices. Each slice then
walks the tiles that the block touched, reads each one's mask and list head, and emits one 64-bit
queue word for it. The word appends the block's entry to the tile's list, either in the list's
newest chunk or in a new chunk from the allocator. The four slices' words merge into the entry
queue, and the AXI4 write master turns each word into one single-beat write. The master also
writes the block's records, two to a 64-byte beat, as eight single-beat writes issued as their
staging reads land, and queue words fill the cycles between those beats. A closed block of 16
records therefore costs eight beats plus one a touched tile, and its data is written once.

At the frame-end marker the open block closes. When all blocks have been written and walked, the
slices stream the head of each tile into the head table in memory, mark their lists empty and drop
their reserve chunks. Once all writes have their responses the top sets FRAME_DONE, which raises
``irq`` when enabled. The registers sit on AXI4-Lite at half the core clock, and a new frame
starts only while CONTROL.ENABLE is set.


Tiles and interleave
====================

The largest target is 2048 x 2048 pixels, which makes 64 x 64 tiles. Tile (tx, ty) belongs to
slice s = (tx + ty) mod 4. Its quad is q = tx / 4 and its lane in the quad is j = tx mod 4. Inside
the slice the tile has the local index idx = ty * 16 + q, which is the same for all four tiles of
a quad, so slice s takes lane j = (s - ty) mod 4 of each quad. Going back from a slice and an
index, ty = idx[9:4], q = idx[3:0] and tx = 4 q + ((s - ty) mod 4). The head table in memory is
row-major, with tile number ty * 64 + tx.

This is the low-order interleave that Pipelined Vector Processors, section 3.1.2, describes for
banked memory, where consecutive words lie in consecutive banks so that a unit-stride stream keeps
all banks busy although each bank is slow. Here consecutive tiles of a row lie in consecutive
slices, so the quad that the coverage engine produces each cycle reaches each slice once, and no
slice ever needs two mask updates in one cycle. The skew by ty also spreads a column over the four
slices, and it turns the crossbar into a rotation by ty mod 4.

For example, tile (5, 2) lies in slice (5 + 2) mod 4 = 3, in quad 1 and lane 1, with local index 2
* 16 + 1 = 33 and tile number 133.

The size is set by ``TILES_PER_SLICE`` in ``rtl/binner_config.vh``. 1,024 is planned and 768 is
allowed. At 768 the target is 2048 x 1536 pixels (ROWS = TILES_PER_SLICE / 16 = 48 tile rows) and
each slice has three mask and three head macros instead of four.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - memory
     - kit cell
     - count
     - organisation
   * - staging
     - fakeram7_64x256 (64 x 256, single port)
     - 2 at the top
     - Record slot 2k in ``u_staging0`` and slot 2k + 1 in ``u_staging1``, both at address
       tag * 8 + k. One address read from both gives one 512-bit beat. The pair holds eight
       blocks of 16 records.
   * - entry queue
     - fakeram_256x64 (256 x 64, single port)
     - 2 at the top
     - A 512-word FIFO, even words in ``u_queue0`` and odd words in ``u_queue1``.
   * - mask
     - fakeregfile_128x64 (128 x 64, write port with bit mask, separate read port)
     - 4 a slice (3 at 768)
     - Bank idx / 256, address buffer * 64 + (idx mod 256) / 4, field idx mod 4 in bits
       16 * field + 15 to 16 * field. The write port takes updates and the read port serves
       the walk.
   * - head
     - fakeram7_256x34 (256 x 34, single port)
     - 4 a slice (3 at 768)
     - Bank (ty + ty / 4 + 3 q) mod 4 and address ty * 4 + q / 4. At 768 tiles, bank
       (ty + 2 (q / 4)) mod 3 and address 16 (ty / 3) + q.

Each macro stands behind a wrapper (``staging_ram``, ``queue_ram``, ``mask_ram``, ``head_ram``),
and the project writes the simulation models with the pins of the kit's LEF. The design drives the
macro pins from registers and uses read data only in the cycle after the read edge, or registers
it there. A single-port macro with ``ce_in`` high stores ``wd_in`` when ``we_in`` is high and
always updates ``rd_out`` with the old word, which the design ignores in a write cycle. With
``ce_in`` low the read data holds. The mask macro's two ports are independent, and the design
never reads and writes one address in the same cycle. The kit gives the macros typical Liberty
views only, so their timing is an estimate and is derated by 10%.

Mask updates
------------

Each slice keeps a touched bitmap of 1,024 flops for each of its two mask buffers. The first
update of a tile in a block writes the whole 16-bit field, with bit ``slot`` set and the other
bits cleared, and sets the tile's bit in the bitmap. Later updates of that tile in the block write
only bit ``slot``. No update reads the macro, so a mask left from an earlier block is never seen.
The walk finds the touched tiles from the bitmap and clears each bit as it takes the tile.

Head banks
----------

The head banks are interleaved so that the walker can read one bank while it writes back another.
A tile of quad q at row ty lies in bank (ty + ty / 4 + 3 q) mod 4 at address ty * 4 + q / 4.

Along a row the slice holds one tile of each quad, and since 3 is odd the bank steps through all
four as q grows, so the four quads of one address fall in four banks and the address stays unique
in each bank. Along a column a slice holds every fourth tile with the same quad, so ty steps by
four. A bank of (ty + 3 q) mod 4 would then be the same for all of them, and a block confined to
one column would walk at one tile every two cycles. The term ty / 4 turns the bank once for each
such step, so any four consecutive tiles of a column fall in four banks. For example, slice 0
holds the tiles of column 0 at ty = 0, 4, 8 and 12, and they fall in banks 0, 1, 2 and 3.

Along an anti-diagonal tx + ty = k, whose tiles all lie in slice k mod 4, ty falls by one from
tile to tile and the quad grows by one every four tiles. Within a quad the banks step down by one,
with an extra step where ty crosses a multiple of four, so the four tiles of one quad fall in three
or four banks. The 3 q term turns the next quad's pattern by two banks, so the two halves of any
eight consecutive tiles do not pile into the same bank, and no bank holds more than three of
them. With q in place of 3 q the pattern repeats from quad to quad, and for k mod 4 = 0, 1 or 2
one bank holds four of every eight consecutive tiles and another none. A slice's tiles of a main
diagonal step ty by two, and any eight consecutive ones fall in two banks, four in each, which
the walker still issues at one a cycle by alternating pairs.

The walker can read a bank on at most two of any four edges (section Lists and the walk). Its
issue rule, applied to every window of eight consecutive tiles of one slice from whichever bank it
starts at, gives these worst cases over all lines of the target, as the worst bank and the issue
edges (``python3 model/check_model.py --bank-rules``; the model's checks hold the chosen rule to
its row):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - bank rule
     - anti-diagonal
     - main diagonal
     - column
     - row
   * - (ty + ty / 4 + q) mod 4, the first rule
     - 4 of 8, 10 edges
     - 4 of 8, 8 edges
     - 2 of 8, 8 edges
     - 2 of 8, 8 edges
   * - (ty + ty / 4 + 3 q) mod 4, chosen
     - 3 of 8, 9 edges
     - 4 of 8, 8 edges
     - 2 of 8, 8 edges
     - 2 of 8, 8 edges
   * - q xor ty[1:0] xor ty[3:2] (two-bit fields)
     - 4 of 8, 10 edges
     - 4 of 8, 10 edges
     - 2 of 8, 8 edges
     - 2 of 8, 8 edges

The edges are those of the issue rule, not of the banks alone. An issue order chosen with
knowledge of all eight tiles walks every such window in 8 edges under either rule, but the walker
decides one edge at a time from its candidates. In the RTL a walk starts from the bank that the
walk before issued last, and a window that the table rates at 9 edges walks in 8 from two of the
four starting banks (from one of the three at 768 tiles).

A rule that also turns the bank by the slice's number spreads every diagonal evenly, since along
an anti-diagonal k is fixed and (ty + (tx + ty) / 4) mod 4 steps by one from tile to tile. In the
slice's own terms it is (ty + ty / 4 + q + [ty mod 4 > s]) mod 4 for slice s. The slice is
hardened once and does not know s, but the top could apply the extra term by renaming the two low
quad bits of the index that it sends slice s, and undo it where the merge forms tile numbers. A
trial of that on a copy of the RTL read 98.5% in all four one-slice anti-diagonal frames of
``test=diagonal``. It was not taken, because the chosen rule meets the 95% bound, and the renaming
changes what the slice's update index means at its ports and adds logic ahead of the crossbar
register, which no layout has timed.

At 768 tiles a slice has three head banks, and a tile of quad q at row ty lies in bank
(ty + 2 (q / 4)) mod 3 at address 16 (ty / 3) + q. A group of three rows holds 48 tiles of the
slice, 16 in each bank and one of each quad, so every address is used once. Along an
anti-diagonal, a main diagonal or a column of one slice, ty steps by 1, 2 or 4 from tile to tile,
so the bank turns through all three, and q / 4 changes at most once in eight consecutive tiles.
No bank then holds more than three of them. Along a row, four quads share q / 4 and fall in one
bank, so eight consecutive quads of a row put up to four in one bank and walk in up to 10 edges,
one more than under the first rule. A block whose tiles in one slice lie along one row can then
hold the next block of its buffer by an edge, and no bench frame measures such blocks at 768.
The walker's finder and issue logic are the same as at 1,024. The worst cases of ``python3
model/check_model.py --bank-rules`` at 768 tiles are these:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - bank rule at 768 tiles
     - anti-diagonal
     - main diagonal
     - column
     - row
   * - (16 ty + q) mod 3, the first rule
     - 4 of 8, 10 edges
     - 4 of 8, 10 edges
     - 3 of 8, 9 edges
     - 3 of 8, 9 edges
   * - (ty + 2 (q / 4)) mod 3, chosen
     - 3 of 8, 9 edges
     - 3 of 8, 9 edges
     - 3 of 8, 9 edges
     - 4 of 8, 10 edges
   * - ty mod 3
     - 3 of 8, 9 edges
     - 3 of 8, 9 edges
     - 3 of 8, 9 edges
     - 8 of 8, 14 edges

Under the first rule the bank stepped by one from tile to tile of a quad on an anti-diagonal and
stayed where the quad changed, so four of every eight consecutive tiles shared a bank.

Formats
=======

Record
------

A record is the 256-bit word on ``prim_data``, and the top stores it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - [5:0]
     - ``tx_min``, first tile column
   * - [11:6]
     - ``tx_max``, last tile column
   * - [17:12]
     - ``ty_min``, first tile row
   * - [23:18]
     - ``ty_max``, last tile row
   * - [31:24]
     - reserved, stored as given
   * - [47:32], [63:48], [95:64]
     - edge 0: A (16-bit signed), B (16-bit signed), C (32-bit signed)
   * - [111:96], [127:112], [159:128]
     - edge 1: A, B, C
   * - [175:160], [191:176], [223:192]
     - edge 2: A, B, C
   * - [255:224]
     - primitive id, opaque, stored as given

The edge function is E(x, y) = A x + B y + C over integer pixel positions x and y from 0 to 2047.
Tile (tx, ty) spans x from 32 tx to 32 tx + 31 and y from 32 ty to 32 ty + 31. The primitive
covers the tile when the tile lies in the box (``tx_min`` <= tx <= ``tx_max``,
``ty_min`` <= ty <= ``ty_max`` and ty < ROWS) and, for each of the three edges, the largest E over
the tile is at least 0. That largest value is E(xs, ys) with xs = 32 tx + 31 when A > 0 and 32 tx
otherwise, and ys = 32 ty + 31 when B > 0 and 32 ty otherwise. The engine computes it exactly in
36-bit signed arithmetic, which cannot overflow. The test is conservative, because a tile can pass
all three edges and still miss the triangle, and binning allows that.

The coverage walk visits the rows from ``ty_min`` to ``ty_max`` and, in each row, the quads from
``tx_min`` / 4 to ``tx_max`` / 4, one step a cycle. A record therefore takes
(``tx_max`` / 4 - ``tx_min`` / 4 + 1) * (``ty_max`` - ``ty_min`` + 1) coverage steps. A record
with ``tx_min`` > ``tx_max`` or ``ty_min`` > ``ty_max`` takes exactly one step and covers nothing.
Each record takes a slot in its block whether it covers tiles or not.

Tile entry and chunk
--------------------

A tile entry is 64 bits. Bit i of its mask means that record slot i of the block covers the tile.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - [63:56]
     - 0
   * - [55:16]
     - block address (bits 39:0, 512-byte aligned)
   * - [15:0]
     - mask

A chunk is 64 bytes at CHUNK_BASE + 64 c and holds eight 64-bit slots. Chunk 0 is the null chunk
and is never granted.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - slot (bytes)
     - content
   * - 0 (0 to 7)
     - link, the index of the tile's previous chunk in bits [21:0], other bits 0, and 0 at the
       end of the list
   * - 1 to 7 (8 to 63)
     - entries, oldest in slot 1 and newest in the highest filled slot

Head word and head table
------------------------

Each head macro word holds one tile's list head. The head table in memory holds the same fields in
8 bytes a tile, at HEAD_BASE + 8 * (ty * 64 + tx).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - head macro (34 bits)
     - head table (64 bits)
     - field
   * - [33:26]
     - [63:26]
     - 0
   * - [25]
     - [25]
     - valid, the tile has a list
   * - [24:22]
     - [24:22]
     - fill, entries in the head chunk (1 to 7)
   * - [21:0]
     - [21:0]
     - chunk index of the head chunk, the newest

Queue words
-----------

A queue word is complete in 64 bits, and the top formats one write from it without any other state
than the frame's bases and the block address that its tag selects.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - word
     - bits
   * - append
     - [63:62] = 00, [61:40] chunk, [39:37] slot (1 to 7), [36:19] 0, [18:3] mask, [2:0] tag
   * - new chunk
     - [63] = 1, [62:41] new chunk, [40:19] previous chunk (0 for none), [18:3] mask, [2:0] tag
   * - head, from a slice
     - [63:62] = 01, [61:52] local index, [51:26] 0, [25] valid, [24:22] fill, [21:0] chunk
   * - head, in the top
     - [63:62] = 01, [61:50] tile number, [49:26] 0, [25] valid, [24:22] fill, [21:0] chunk

The entry merge rewrites a slice's head word into the top's form, computing the tile number from
the slice number and the local index as in section Tiles and interleave.

For example, take a tile that blocks 0 to 9 of a frame touch. Block 0 finds no head and takes a
reserve chunk c1, so its new-chunk word writes link 0 and its entry into slots 0 and 1 of c1, and
the head becomes valid with fill 1 and chunk c1. Blocks 1 to 6 append into slots 2 to 7. Block 7
finds fill 7 and takes a new chunk c2 with link c1, and blocks 8 and 9 append into slots 2 and 3
of c2. At frame end the head table holds valid 1, fill 3 and chunk c2 for the tile. The renderer
reads slots 3 to 1 of c2, follows the link to c1 and reads its slots 7 to 1, and stops at the null
link.


Pipeline and the five-cycle bound
=================================

Front end
---------

With the pipeline idle, a record accepted at rising edge A reaches the coverage result register at
edge A + 4.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - register
   * - A
     - input link register, where the gatherer assigns slot, tag and buffer
   * - A + 1
     - setup 1 (the products A x0 and B y0)
   * - A + 2
     - setup 2 (edge values at the first tile's corners, step increments)
   * - A + 3
     - step register (row and quad iterators, current edge values)
   * - A + 4
     - coverage result register (cycle 0 below)

A record of several steps holds the step register for its steps and stalls the stages above it.
The coverage result register never stalls, because the update path has no back-pressure.

Update path
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - register
     - where
   * - 0
     - coverage result: valid, ty, q, hit[3:0] (lane j covered), slot, buffer, last of block
     - top, coverage engine
   * - 1
     - crossbar output, one set a slice: ``upd_valid``, ``upd_index``, ``upd_slot``,
       ``upd_buffer``
     - top, crossbar at the spine's centre
   * - 2
     - slice port register
     - slice, at its ports
   * - 3
     - update register (touched bitmap gives first touch, bitmap bit set at this edge)
     - slice
   * - 4
     - mask macro pin register (``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``)
     - slice, at the mask macros
   * - 5
     - mask macro write edge
     - slice

Slice s receives ``upd_valid`` = valid and hit[(s - ty) mod 4], with ``upd_index`` = {ty, q}. The
bound is five cycles from the edge that loads the coverage result to the write edge of the mask
macro, in each of the four slices. The only cycle given to wire is the one from the crossbar
output to the slice port register. With the pipeline idle, a one-step record accepted at edge A is
written into the masks at edge A + 9.

Close timing
------------

The close travels in registers of its own. The close sequencer loads its command register at cycle
2, counted from the block's last coverage result (the last step of its last record), so the slice
port register captures the close at cycle 3, one cycle after the block's last update. The slice
makes its first mask read for that walk at least three cycles after it captured the close, which
is at least one cycle after the last write edge at cycle 5. This count replaces a handshake, and
it is the reason the bound is fixed. A block closed by the frame-end marker has its last result
earlier, and its close comes at the same count or later.


Blocks and tags
===============

A block holds up to 16 records in slots 0 to 15, in order of acceptance. It gets a tag t from 0 to
7, which names its staging area (addresses t * 8 to t * 8 + 7) and its entry in the tag table, a
block number n, counted from 0 in each frame, and a mask buffer b = n mod 2. Its address is
BLOCK_BASE + 512 n. A block starts when its first record enters the gatherer, which needs only a
free tag. Its records are accepted at once, and each waits at the step register, before its first
coverage step, until every slice that its bounding box can reach has read the whole buffer for
the walk of block n - 2, which used the same buffer. The block's first record also waits until
block n - 2 has closed, and its last record waits until that walk has ended, with its words gone,
in all four slices, so the block's close never meets it. No update reaches a tile that a walk has
still to read, and the update path after the coverage result register still never stalls.
Holding a record at the step register rather than at the input saves the front end's four cycles
at each turn of a buffer, which the bound of 16 cycles for a block of 16 one-step records needs.

Each slice reports both states of each buffer in ``buffer_free``, and the top reads them from its
own registered copies:

.. list-table::
   :header-rows: 1
   :widths: 15 70 15

   * - bit
     - 1 when
     - reset
   * - b + 2 (read)
     - no close of buffer b is in the slice's port register or pending, and the walk of b, if one
       runs, has no candidate or touched bit left in its finders, no tile in its retry queue or
       in stage 1, and no tile in stage 2 that finds no chunk
     - 1
   * - b (ended)
     - no close of buffer b is in the port register or pending, no walk of b runs or has a tile
       in its stages, and none of its words is left in the word buffer or the output register
     - 1

Neither bit looks at the touched bits, because the next block's updates can reach the buffer
before the walk's words have left. A record waits for the read bit of the slices it can reach,
and the last record of a block and the tag table wait for the ended bit of all four.

The top keeps a walk-pending flag and a settle count for each buffer. Counted from L, the edge
that loads block n's last coverage result, the close command register is loaded at L + 2, and on
that edge the flag of buffer b is set with the block's tag, the settle count is loaded with 5 and
the top's held states of b are cleared. The slice captures the close at L + 3 and clears both bits
of b at L + 4, and the top's copy shows that at L + 5. The top ignores its copies of b until the
count has run out at L + 7, so the two copies before L + 5, which can still show walk n - 2, are
never used. From L + 7 each state that a copy shows for a slice is held until the next close of
b. While the flag is clear every slice counts as read and ended for b.

When the held ended states show all four slices, the flag is cleared and the walk's end is
reported to the tag table with the tag stored at the close. A tag is therefore freed only after
its own close has settled and its walk has ended in every slice, and FLUSH, which waits for every
tag to be free, never meets a walk. A core reset clears the flags, the settle counts and the held
states, and the slices' bits reset to 1.

The read bit is set on the edge at which the walk's last tile leaves stage 2 with its word. The
top's copy follows one edge later, and a record held at the step register then gives its first
coverage result on the next edge (at L + 8 at the earliest, because of the settle count), which reaches the slice's touched bits three edges later and
the mask macro two edges after that. The walk's last mask read therefore lies at least eight
edges before the next block's first mask write. The finders are empty at the read state and the
walk ends one edge later at most, while the next block's first touched bit comes five edges after
the read bit, so it is never taken into the old walk. A tile that finds no reserve chunk keeps
the read bit clear until it leaves stage 2 with one, because it reads its mask again.

A block closes after 16 records, or when the frame-end marker arrives while the open block is not
empty. In memory it takes 512 bytes, with record slot i at the block address + 32 i. Its data goes
out as ceil(records/2) single-beat writes. Beat k lies at the block address + 64 k and carries
record 2k + 1 in bytes 32 to 63 and record 2k in bytes 0 to 31, with all 64 strobes, except that
the last beat of a block with an odd count has strobes [31:0] only.

A tag is freed when the last staging read of its block has been granted (each beat then carries
its own address in the master), the walk of its block has ended in all four slices, and no queue
word with that tag remains in the merge or the queue. Tags are
taken and freed in turn, 0 to 7 and then 0 again, and the tag table holds each block's address for
the master, which formats entries with it.

Blocks n and n + 2 share a buffer. Block n + 2's records reach the buffer once block n's walk has
read it in the slices they touch, while that walk may still write back its last heads and hold
its last words. Its close comes only after that walk has ended everywhere, so a block never closes
into a buffer that is still being walked. Block n + 1 can close while block n is still walked, and
the slice then keeps its close pending (at most one) and starts that walk once block n's walk
has no tile left in its finders, its retry queue or its stages. Block n's last head write then
lands three edges before the new walk's first head read.

For example, take blocks of 16 one-tile records whose eight tiles all lie in one slice, with
two tiles in each head bank. Block n's close is captured at L + 3, and the walk issues its tiles
at L + 5 to L + 12, so the last one leaves stage 2 at L + 14. The top's copy shows the buffer read
at L + 15, so a record of block n + 2 may give its first coverage result from L + 16. Block
n + 1's 16 results take L + 1 to L + 16, and block n + 2's first comes at L + 17 without a wait.
When one bank holds half of the tiles or more, the walk takes longer, as section Lists and the
walk shows.


Lists and the walk
==================

A close names a buffer and a tag. The slice walks the touched tiles of that buffer, reads each
tile's mask field from the mask read port and its head from the head bank, and emits one queue
word a tile:

* If the head is valid and its fill is below 7, an append word to the head chunk at slot
  fill + 1, and the head's fill grows by one.
* Otherwise (no head, or a full head chunk), the slice takes a reserve chunk c and emits a
  new-chunk word with new chunk c and previous chunk equal to the old head chunk, or 0 when the
  head was not valid. The head becomes valid with fill 1 and chunk c.

The walker issues at most one tile a cycle from its four finders, one a head bank. A finder reads
its bank's touched flops directly, with no registered summary, takes the lowest set bit into its
candidate register and clears that bit on the same edge. A tile issued at edge e (its head and mask
read pins loaded) is read at e + 1 (stage 1), has its word and new head formed in the following
cycle (stage 2, in which the head and mask are taken from the macro outputs), and leaves stage 2
at e + 2, when its word enters the slice's word buffer and its head write-back pins are loaded.
The head is written at e + 3. For the first tile of a walk that starts on its close, counted from
L as in section Blocks and tags:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - walk
     - updates and top
   * - L + 2
     - close in the command register
     - last update in the slice port register, walk-pending flag and settle count set
   * - L + 3
     - close in the slice port register, walk starts, finders search the closed buffer
     - last update's touched bit set
   * - L + 4
     - first candidates loaded and their bits cleared, both bits of b cleared
     - last update's mask write pins
   * - L + 5
     - first tile issued (read pins)
     - last update's mask write, top's copy shows b cleared
   * - L + 6
     - head and mask read, tile in stage 2
     -
   * - L + 7
     - word in the word buffer, head write-back pins, read bit set if this was the last tile
     - settle count run out
   * - L + 8
     - head written
     - top's copy shows b read
   * - L + 9
     -
     - first coverage result of block n + 2
   * - L + 14
     -
     - block n + 2's first mask write

A bank may not take read pins at edge e when one of its tiles is in stage 2 in the cycle before e,
because those pins then take that tile's write-back. A tile in stage 2 that is retried blocks its
bank in the same way. The walker issues from the bank it issued last while that bank has a
candidate and is not blocked, and otherwise from the next bank in turn. A bank issued at e and
e + 1 is therefore blocked at e + 2 and e + 3 and may be read again at e + 4, so it takes half of
the issue cycles, where alternating would give it a third.

A close that finds the walker idle starts the walk in the cycle the port register shows it, as in
the table, so the first mask read comes three edges after the close was captured and one edge
after the last update's write. The walker is idle when no walk runs and stages 1 and 2 are
empty, and a walk ends when its finders are empty, its retry queue is empty and no tile of it is
in the stages. A close that finds the walker busy waits in the pending register and starts its
walk in the first idle cycle, so its first head read comes at least three edges after the last
write-back of the walk before. Within one walk every tile is issued once, except for a retry,
which leaves its head unwritten, so no head read meets a write-back of the same tile. A tile's
entries appear in its list in block order, since each slice walks its blocks in order, and each
chunk behind the head chunk is full.

A tile that needs a chunk in stage 2 when the reserve holds none and no grant is in the slice's
port register is retried. It emits no word, writes no head and goes into a retry queue of four
entries. While the queue holds a tile the finders issue nothing, and the oldest retry is issued
when its bank is not blocked and the credits below allow. It reads its head and mask again and
leaves stage 2 like any tile once a chunk is there. The queue and the stages hold at most three
tiles between them, because only the tiles already in the stages can follow the first retry into
the queue. The read bit stays clear while any tile waits, so no update of the next block reaches
a retried tile's mask, and the walk does not end, so no pending walk starts beside it.

Nothing after the issue stalls. A tile is issued only when the four-entry word buffer has room
for the words already in it and for every tile in stages 1 and 2, and only when the reserve's
chunks, counting those requested and not yet granted, outnumber the walk's tiles in the stages
(after a retry the chunks held alone count, until they outnumber those tiles). A low
``word_ready`` therefore stops new issues only, stage 2 always uses the head and mask on the macro
outputs in the cycle after their read edge, before the bank's next access, and its word always
enters the word buffer.

A buffer can take the next block's updates while its walk still writes back its last heads and
its words wait in the slice, as section Blocks and tags describes. The write-backs go to the head
banks, which no update touches, and the words keep the walk's tag, which stays taken until the
ended bit has been seen in all four slices and the words have left the merge and the queue.

With blocks of 16 one-tile records whose eight tiles are consecutive tiles of one anti-diagonal
in one slice, one bank can hold three of a block's tiles (section Head banks), and the walk from
the close's capture to the read bit can then take one edge more than the 11 that keep block
n + 2 from waiting. The bench's ``test=diagonal`` runs such blocks in four frames of 128 blocks,
one a slice. They read 96.5% of the bound for slices 0 and 2 and 98.5% for slices 1 and 3, where
the first rule of section Head banks gave 94.9% to 98.5%. At 768 tiles, with three head banks,
``test=anti_diagonal``'s four frames a slice read 96.0% to 96.3% (run tb36b-test, record 28).
Frames of 128 blocks are used because the bound leaves out the frame's fill and drain, about 25
to 30 cycles, which alone would take 4% off a frame of 40 blocks.

Each slice keeps up to four granted chunks in reserve. At START it asks for four, and each chunk
it takes makes one new request, so its reserve plus the requests still owed never exceeds four. At
FLUSH it drops the chunks it holds, forgets its requests and ignores grants until the next START.
Every grant enters the reserve on the edge after the slice's port register shows it. Stage 2 uses
the oldest chunk held, or the grant in the port register when none is held, and only a tile that
leaves stage 2 with its word takes it. A grant taken from the port register is written into the
reserve and passed over on the same edge, so it is used once. A chunk taken at edge c is replaced
four edges later: the slice's request register is loaded at c, the allocator's request register
at c + 1, its grant register at c + 2 and the slice's port register at c + 3, so a tile in stage 2
in the next cycle can take it. Four chunks in reserve therefore keep a walk of new heads at one
tile a cycle.


Chunk allocator
===============

The allocator registers each slice's ``chunk_req`` pulse in a request register and keeps a
pending count (0 to 4) for each slice. A slice is eligible when its count is above 0 or its
request register is set, so a request is served from its register in the cycle it arrives. Each
cycle the allocator grants at most one chunk, round-robin from the slice after the last one
served. When the next index is at most the live limit it grants that index and moves the next
index on by one. The count follows count + request - grant in a single update, so a request
granted from its register leaves the count as it was. When an eligible slice finds the next
index above the live limit, its request waits and POOL_EMPTY is set in that cycle. A set of
POOL_EMPTY wins over a clear in the same cycle.

At frame start the next index becomes max(POOL_BASE, 1) and the live limit becomes POOL_LIMIT. A
write of POOL_EXTEND while a frame runs raises the live limit to the written value when that is
higher, and is ignored otherwise. POOL_LIMIT written during a frame applies to the next frame.
When exhaustion is reported, software extends the pool first and clears POOL_EMPTY second. At
frame end the allocator stops and clears its pending counts and request registers. A request
that still waits on an exhausted pool at FLUSH is granted only if the pool is extended before
frame end, and the slice, which stopped at FLUSH, ignores that grant. Each grant is a one-cycle pulse on a
register for each slice, with the chunk index beside it.


Frame sequence
==============

A frame starts when the core is idle (no frame, no head initialisation, no flush), ENABLE is 1 and
a transfer (a record or the marker) is offered on ``prim_``. The core then copies BLOCK_BASE,
CHUNK_BASE, HEAD_BASE, POOL_BASE and POOL_LIMIT into its frame configuration, sends START to the
slices and begins to accept. The records that follow fill blocks, and each block closes and is
walked as above.

The frame-end marker is a transfer with ``prim_end`` = 1, accepted in order with the records, so
the records accepted before it are exactly those of the frame. After the marker no transfer is
accepted until the frame is done. The open block closes if it is not empty. When all tags are free
(all blocks written and walked, queue empty) the top sends FLUSH. Each slice then emits one head
word for each local index, writes that head as empty and drops its reserves. When no slice is
busy, the queue is empty and all writes have their responses, the top sets FRAME_DONE, the frame
ends and the allocator stops. A frame with no records (the marker alone) writes an empty head
table and sets FRAME_DONE. Junglefowl-TE interfaces, section Primitive link, lists when
``prim_ready`` is 0.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 0.889 ns
     - core, both levels
   * - ``ctrl_clk``
     - port ``ctrl_clk``, generated from ``clk`` divided by 2
     - 1.778 ns
     - register block and AXI4-Lite
   * - ``scan_clk``
     - port ``clk`` in shift mode
     - 10 ns
     - all scan flops

The GPU's clock controller delivers ``ctrl_clk`` in phase with every second rising edge of
``clk``. The two clocks are timed together as synchronous, with no synchronizer between them, and
the paths between the domains are single ``clk``-cycle paths. A signal from the core to the
control domain is a level, or a pulse held until the control domain has sampled it. The W1C clears
and the POOL_EXTEND write reach the core as levels held for one ``ctrl_clk`` cycle (two ``clk``
cycles), and the core acts on them so that seeing them twice does no more than once. In test mode
a clock mux behind a wrapper puts the control domain on ``clk``, so shift has one clock.

Timing is closed at SS, 0.63 V and 100 C with 5% OCV, and hold is checked at FF as well. The clock
uncertainty is 27 ps for setup and 8 ps for hold in both modes.

Crosstalk is not analysed. Neither the flow's timing nor the sign-off adds a crosstalk delay or
checks crosstalk noise, and the repair at the top's global route does not buffer the nets into or
over the slices against crosstalk. Coupling on the top's long buses over the slices is therefore
not checked.


Resets
======

``rst_n`` resets the core, top and slices, and ``ctrl_rst_n`` resets the control domain. Each pin
is asserted asynchronously and sampled by a synchronizer in its own domain, three plain flops with
no reset pins, so both assertion and release reach the logic on a clock edge. Only the
synchronizer's registered output is distributed. The top registers the core reset once more for
each slice, and the slice registers it again at its port. All registers take a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The clocks must run while a reset is asserted.

A core reset alone abandons the running frame and its transfers in flight. The slices clear their
touched bitmaps and reserves and then write every address of every head bank as empty, which takes
256 cycles with all banks in parallel, so every list starts empty even after power-up. The status
bits, the live limit, the error capture and the core's frame configuration are cleared, while the
control registers and ENABLE are kept. ``prim_ready`` stays 0 until all four slices have finished,
and a new frame then starts if ENABLE is still set.

A control reset alone returns the registers to their reset values, with ENABLE = 0, and drops
``irq``. The running frame continues on the core's copy of its configuration and ends normally.
The status bits live in the core and survive, and the next frame does not start until software has
loaded the registers and set ENABLE again.

``rst_n`` is also the reset of the AXI4 write port and ``ctrl_rst_n`` that of the AXI4-Lite port.
The fabric and the host bridge reset their side of each link with them, so a transfer in flight is
abandoned on both sides, and no port accepts a transfer while the logic behind it is in reset.
AXI wants the valid outputs low during reset, which may start at any time, so ``m_axi_awvalid``
and ``m_axi_wvalid`` are gated by ``rst_n`` and ``s_axil_bvalid`` and ``s_axil_rvalid`` by
``ctrl_rst_n`` at the pins, ahead of the synchronizers.

Minimum lengths
---------------

A reset must stay asserted until it has reached every register that it clears, so that no part of
a domain leaves reset before another part has entered it. As an example of the failure, a core
reset of two cycles would release the top before the slices had taken their reset values. The top
would then read a slice's ``busy`` from before the reset as 0 and start a frame while that slice
was still being reset.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - stage
     - ``rst_n`` (``clk``)
     - ``ctrl_rst_n`` (``ctrl_clk``)
   * - first sampling edge, which may resolve either way
     - 1
     - 1
   * - three-flop synchronizer
     - 3
     - 3
   * - distribution register at the top, one a slice
     - 1
     -
   * - slice port register
     - 1
     -
   * - registers take their reset values (slices, register block)
     - 1
     - 1
   * - margin
     - 1
     - 3
   * - minimum length
     - 8
     - 8

A core reset must therefore be at least 8 ``clk`` cycles long (7.1 ns), and a control reset at
least 8 ``ctrl_clk`` cycles (14.2 ns). The core's margin cycle also lets the top's registered
copies of the slice outputs show their reset values before the top leaves reset. The control
domain has no slice stages, and we keep the same count there, so both resets follow one rule. The
two resets may be asserted together or apart, in any order.


Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 0.889 ns and ``ctrl_clk`` at 1.778 ns
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at 10 ns on port ``clk``, and the control domain on the same clock

Scan is full. There are 16 chains, three in each slice and four in the top, on the ports
``scan_in[15:0]`` and ``scan_out[15:0]``. Slice s has chains 3 s to 3 s + 2 (``u_slice0`` chains 0
to 2, ``u_slice3`` chains 9 to 11), and chains 12 to 15 are the top's. The chains are stitched by
location in the layout, so the RTL ties the scan outputs to 0 and leaves the scan inputs unused.
Once the clock tree stands, each level's chains are cut and stitched again with the flops of one
leaf buffer kept together, so that neighbours in a chain mostly share a clock leaf and the shift
paths need few hold buffers, and each scan output gets a buffer of its own.
Each clock gate is the kit's ICG (ICGx1_ASAP7_75t_R) behind the ``clock_gate`` wrapper, with its
test enable on ``test_mode``, so all gated clocks run in test mode.


Floorplan
=========

The die is set by the slices and is 319.086 x 227.88 um (1.400:1), derived in section Die and top
area. A horizontal spine 57.24 um tall runs west to east through the middle and holds the top's
logic. Two slices sit above it and two below, each 118.422 x 85.32 um, with a channel of 11.964 um
between the two of a row. The slice's ports lie on its spine-facing edge, clustered at the end
nearest the die's vertical centre line. The corners below are those of the final layout, as the
macro table of the integration notes gives them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - slice
     - orientation
     - lower-left corner (um)
     - port cluster
   * - ``u_slice0``
     - R0
     - (30, 0), south row, west
     - north edge, east end
   * - ``u_slice1``
     - MY
     - (160.386, 0), south row, east
     - north edge, west end
   * - ``u_slice2``
     - MX
     - (0, 142.56), north row, west
     - south edge, east end
   * - ``u_slice3``
     - R180
     - (130.386, 142.56), north row, east
     - south edge, west end

The corners follow from the slice outline and the channel (w and h are the slice's width and
height, and the die is H tall): ``u_slice1`` stands at (30 + w + c, 0), ``u_slice2`` at
(0, H - h) and ``u_slice3`` at (w + c, H - h), where c is the channel of at most 12 um that is left
once the macro placer has put the slice's pins on tracks (11.964 um). The keep-out for the die's thermal and process
monitor is 30 x 30 um at the south-west corner, with no cells and no routing on M1 to M7. It
pushes the south row 30 um east, while the north row stays flush with the west edge, so the strip
east of the north row is 30 um wider than the one east of the south row.

Top placement
-------------

The top's units are placed from the data flow:

* The two staging macros stand in one column at the east end, across the spine and the
  north-east strip, mirrored so that both pin edges face east. The write master lies between
  them and the east edge, so the 512-bit read reaches it without crossing a macro.
* The queue pair stands in the spine just west of the staging column with its pins facing east.
  Only its 128 read bits cross a staging macro, on M6.
* The register block sits in the strip above the staging column, under the ``s_axil_`` pins.
* The crossbar sits at the spine's centre, between the four slices' port clusters. The near ends
  of the clusters lie within about 50 um of it, and the farthest slice port within about 120 um.
* The coverage engine lies west of the crossbar, toward the primitive input, and the input link
  lies at the west end of the spine beside the ``prim_`` pins.
* Buses cross the macros on M5 to M7, since the macros block M1 to M4.

In the slice, the mask macros sit nearest the port cluster, because the update path has only two
cycles from the port register to the write edge. The head macros sit further in, beside the
walker. The macros' pins lie on their left edge in R0 and face the logic.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 38

   * - interface
     - edge
     - clock
     - budget (input and output delay)
   * - primitive link, ``prim_``
     - west, at the spine
     - ``clk``
     - 400 ps in and out
   * - AXI4 write master, ``m_axi_``
     - east
     - ``clk``
     - 490 ps in and out
   * - AXI4-Lite slave, ``s_axil_``
     - north, above the register block
     - ``ctrl_clk``
     - 800 ps in and out
   * - interrupt, ``irq``
     - north, above the register block
     - ``ctrl_clk``
     - 800 ps out
   * - ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``
     - north, at the channel between ``u_slice2`` and ``u_slice3``
     -
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, between the keep-out and the spine
     - ``scan_clk``
     - 2.5 ns in and out, like every port in shift

Clocking
--------

``clk`` and ``ctrl_clk`` enter at the north edge beside the channel between the north slices, and
the channel leads them straight to the spine, where the top's trees are built. Each slice's clock
pin lies in its port cluster next to the crossbar. The top's tree balances the four slice clock
pins against the top registers that talk to the slices (crossbar outputs, close command, allocator
grants and the entry merge), because every boundary path is a single-cycle path between a top
register and a slice port register. The ``ctrl_clk`` tree is matched to the ``clk`` tree at the
register block, since the two domains are timed as synchronous. The clock mux that selects ``clk``
for the control domain in test mode sits at the root of the ``ctrl_clk`` tree.

The tree builder takes a slice as one sink at its latest register, while the port budgets count
from the mean arrival of every register, the slices' included. The slice's views therefore give
the mean insertion of its registers as well, and the top puts buffers ahead of each slice clock
pin until the slice's mean meets the top's. The tree is balanced on the placement's wire
estimates, and clock wires that must cross the narrow gaps around the queue and staging macros
are routed around them, so those gaps are closed to tree cells while the tree is built and the
clock gates stand against the first buffer of their branch.

The SRAM macros of both levels ask 50 ps of hold on every input at every corner, from their
typical-only views. Clocked at the registers' depth they took about 1,000 hold buffers in each
slice and 1,700 at the top in release 1.0, where the top's SRAMs were clocked 40 to 60 ps after
the gated registers that write them at FF. Their clock pins are therefore taken off the tree while
it is built and each gets a buffer fed from the net three levels above the nearest leaf buffer,
which in run release-3 clocks the slice's macros 60 to 90 ps ahead of its registers' mean at FF
and the top's SRAMs 32 ps ahead. Their writes had 375 ps of setup to spare in the slice and about
20 ps behind four hold buffers at the top, and their reads, the slice's critical path, gain the
same time.


Power
=====

The slice's grid runs on M1 to M6, with its supply pins on its M6 straps. The top adds straps on
M7 and a mesh on M8 and M9, and joins each slice on its M6 pins. The top is fed from an array of
bumps about 40 um apart, which the IR analysis models as points on the mesh straps under each
bump. Nothing of the grid on M7 or below enters the keep-out.

The requirements allow a static drop of 3% a rail. The drop analysis takes it against the nominal
0.7 V supply, so 3% is 21 mV. The drops of the two levels add, so the limit is shared as 0.6%
(4.2 mV) in the slice and 2.4% (16.8 mV) in the top. The top
takes the larger part because its mesh carries the current of the whole die from the bumps to the
slices' M6 pins, while a slice's own grid carries only its own current a few microns down from its
M6 straps to the rows and macro pins.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - level
     - macros (estimates from the requirements)
     - power
   * - slice
     - 4 mask at 3 mW and 4 head at 2 mW
     - 20 mW
   * - top
     - 2 staging at 4.5 mW and 2 queue at 3 mW
     - 15 mW
   * - die
     - 36 macros
     - 95 mW

The slice's macros alone draw 1.5 W/mm2 over its outline, and the die's macros 1.1 W/mm2 over the
die. The logic's share comes from the workload run's activity.


Sizes and margins
=================

Throughput bound
----------------

Coverage takes one step a cycle, and the write port moves one 64-byte beat a cycle. A workload
therefore needs at least the larger of two counts, its coverage steps and its write beats. The
write beats are ceil(records/2) for each block, eight for a full one, plus one for each tile that
the block touches. Frame end adds one beat for each tile's head, 4,096 at 1,024 tiles a slice (3.6
us). For example, 16 one-tile records on 8 tiles need 16 steps and 8 + 8 = 16 beats, so coverage
and writes are balanced at 16 cycles a block.

Staging writes and block beats
------------------------------

The staging macros are single-port. The gatherer writes records in pairs to both macros at one
address, so at the full input rate of one record a cycle its writes take every other cycle and the
master's reads take the rest. A block's eight reads therefore come every other cycle, and an
eight-beat burst would hold the W channel for about 16 cycles, in which AXI4 lets no queue word
in. We send block beats as single writes instead, each issued as its read lands, and the queue
words go out in the cycles between.

Outstanding writes and tags
---------------------------

The master allows 16 writes outstanding. A response frees its place at the edge that takes it, so
the write 16 places later can be presented at that edge. At one write a cycle that keeps the port
busy as long as each response comes within 15 cycles of its address handshake (13.3 ns). The staging pair holds 128 records, so eight blocks,
and that sets the eight tags. A tag stays taken until its block's beats, walk and queue words are
done, so up to seven closed blocks can wait behind the open one.

Reserve chunks
--------------

A refill takes four cycles, through the slice's request register, the allocator's input and grant
registers and the slice's port register. Four reserves therefore let one slice take a new chunk
every cycle, which a diagonal block at frame start needs. The allocator grants one chunk a cycle,
the same rate as the merge and the write port. Up to 16 granted chunks a frame (four a slice) are
dropped at FLUSH and never written. A pool must hold the frame's chunks plus 16. With fewer, a walk
can wait for a chunk that another slice holds in reserve, and the frame then waits for an extension
as on exhaustion.

Queue depth
-----------

The queue is 512 words, two 256 x 64 macros. Words enter at most one a cycle from the merge and
leave one a cycle in the cycles that block beats leave free. When coverage limits the rate, the
queue holds about the eight words that arrive while a block's beats hold the port, plus the
merge's skid entries. When the write port limits the rate, the queue fills and back-pressure holds
the walks, which costs nothing because the port stays busy. The rest of the depth lets the walks
finish, and so free their buffers, through a fabric stall of up to 512 cycles (455 ns).

Slice port budgets
------------------

Every signal across the slice boundary is registered on both sides, in the top near the crossbar
and in the slice at its port cluster, so each boundary path runs from flop to flop through about
40 to 120 um of buffered wire in the spine. The farthest slice's port cluster lies within about
120 um of the crossbar. The wire is the top's, so the top gets 55% of the period and the slice
keeps 45% for the short hop between its pins and its port registers, its clock insertion and the
flop's setup or clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - setting in the slice's constraints
     - maximum
     - minimum
   * - input delay, all inputs but ``clk``
     - 0.489 ns (55% to the top)
     - 0.0 ns
   * - output delay, all outputs
     - 0.489 ns (55% to the top)
     - 0.0 ns
   * - left inside the slice
     - 0.400 ns (45%)
     -
   * - driving cell
     - BUFx2_ASAP7_75t_R
     -
   * - output load
     - 10 fF
     -

The 27 ps of setup uncertainty comes out of the slice's share. The flat timing of the assembled
design checks the sum on each of the four slices.

Hold margins
------------

The layout repairs hold on the flow's wire estimates and then once more, in its ECO stage, on
wires extracted with the rules and cut resistances that sign-off uses. Each margin before the
ECO only needs to cover how much better the estimate reads an end than the extraction does. That
gap was measured on the first full pass's routed databases at the 200 ends that the extraction
reads worst (values in ps, estimate less extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level and estimate
     - largest
     - 90th percentile
     - mean
   * - slice, global route
     - 13.5
     - 5.1
     - 1.4
   * - slice, placement
     - 19.7
     - 2.8
     - 0.5
   * - top, global route
     - 6.1
     - 0.3
     - 0.0
   * - top, placement
     - 10.2
     - 0.4
     - 0.0

Every hold repair of both levels, at the tree, at global route and in the ECO, keeps 10 ps and
pads only the ends under it. By default the repair also pads ends that already meet the margin,
to keep slack in hand, and in a trial of the top 2,058 of 2,092 hold buffers then stood on paths
with 20 to 70 ps of hold after routing. The ECO has the last word on extracted wires, so the
worst hold end of each level comes out near 10 ps, which leaves the few ps that flat timing of
the assembled design reads worse inside a block. The margins before it are the same, which covers
the gap above at nine ends in ten, so that the ECO finds little to mend. All of this comes on top
of the 8 ps hold uncertainty in the constraints. The first full pass kept 25 ps in the slice and
15 ps in the top, which placed 3,842 and 6,592 hold buffers, and release 1.0 kept 10, 10 and 5 ps
in the slice and 6, 6 and 3 ps in the top with the default padding, which placed 1,684 and
3,531.

Slice outline
-------------

Utilization is the area of the standard cells (taps included, fill and decap left out) and the
macros over the core. The slice's floorplan makes its core the whole outline, so the slice is
sized on its die, and the target is 53%. The sign-off command's own utilisation figure divides
by the bounding box of the rows, which leaves out the mask column at the east edge, so it reads
about 5 points high here and is not the measure of this target. The project's target check uses
the definition above and holds the final slice to 52 to 54%.

The slice holds four mask macros (8.36 x 33.6 um) and four head macros (8.93 x 42.0 um), 2,624 um2
in all. The first full pass placed 3,038 um2 of cells and 43 um2 of taps beside them, 5,705 um2
in all, in an outline of 128.0 x 86.1 um (11,023 um2), which is 51.8%. Since then the hold margins
came down to the measured gap between the flow's estimates and the extraction (section Hold
margins), and the buffer-turn change left the slice's synthesis at 16,917 cells. A trial layout
at 126.144 x 85.32 um then held 5,486 um2 and one at 123.66 x 85.32 um 5,475 um2 (51.9%). At 53%
the slice needs

   outline = 5,460 um2 / 0.53 = 10,300 um2

Two head macros stand in a column on 2.16 um steps, so the outline must be at least 85.2 um tall,
which gives 316 rows of 0.27 um, 85.32 um. The width is then 10,300 / 85.32 = 120.7 um, on whole
sites 120.96 um (2,240 sites of 0.054 um), and the outline 120.96 x 85.32 um (10,320 um2).

The limits hold the slice's die to 10,100 to 10,480 um2, which was 52% to 54% at release 1.0's
5,450 um2 of cells, taps and macros. An earlier range of 10,550 to 10,980 um2 had been set at the
first full pass's 5,705 um2 and allowed only 49.7% to 51.9% at that cell area; it was corrected in
the limits to the range above.

Release 1.1 took about 1,450 cells out of each slice (section Cell estimates), and its first
candidate run held 5,343 um2 in the outline of 120.96 x 85.32 um, 51.8%, under the target check's
52%. At 53% the outline would be 10,080 um2, just under the die goal, so the slice takes the
smallest outline inside the goal:

   width = 10,100 um2 / 85.32 um = 118.38 um, on whole sites 118.422 um (2,193 sites)

which gives 118.422 x 85.32 um (10,104 um2) and 52.9% at 5,343 um2. The die of the top keeps its
size, since its height follows from the slices' height and its width from the aspect, and the
staging column moves 5.1 um west with the north row, and the write master's strip east of it
grows by as much.

Die and top area
----------------

The die follows from the slices, and the floorplan script computes it from the slice's outline
(w x h) rather than typing it in. The height is two slices and the spine, which must hold the
queue pair (42 um tall) with a channel of 7.5 um above and below it for the buses that run along
it, so 57 um is taken. The width gives the aspect of 1.4:1. The north row then holds two slices,
a 12 um channel, a 6 um gap, the staging column (33.25 um) and the write master's strip east of
it, which takes what is left. The south row holds the keep-out, two slices and a channel and is
shorter. The gap beside the staging column is the one way from the spine to the register block
on M2 to M4. At 2 um it held most of the 5,481 tracks of overflow that the first trial's global
route left, together with a 55 um spine.

   height = 2 h + 57 = 227.64 um, on whole rows 227.88 um

   width = 1.4 x 227.88 = 319.03 um, on whole sites 319.086 um

This makes a die of 319.086 x 227.88 um (72,713 um2) at 1.400:1 and a strip of 25.9 um for the
write master. The first full pass kept the planned die of 342 x 244 um (83,484 um2) around
smaller slices, and its top area outside the slices and the keep-out was about a quarter full.
The limits hold the die to at most 73,000 um2. The top's own area is now 72,713 um2 less
41,280 um2 of slices and the 900 um2 keep-out, about 30,500 um2, for 4,517 um2 of macros and about
6,000 um2 of cells after growth.

The supply bumps follow the die. The points of the drop analysis are generated from the bump
rule (40 um pitch, a checkerboard of VDD and VSS centred on the die, 16 um pads, three points
along each M9 strap of the pad's own net under it) and the floorplan's straps, by a script whose
output sign-off compares with the committed copy.

Cell estimates
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - ``bin_slice``
     - ``binner`` (own logic)
     - ``TILES_PER_SLICE``
   * - planned
     - 22,000 cells
     - 16,000 cells
     - 1,024
   * - limit in the sign-off configuration
     - 36,400 cells
     - 44,200 cells
     - 768 to 1,024 allowed
   * - first synthesis at 1,024 tiles
     - 18,225 cells
     - 22,139 cells
     - 1,024 chosen
   * - first synthesis at 768 tiles
     - 13,055 cells
     - not run (the top's logic does not depend on it)
     -
   * - corrected plan
     - 18,200 cells
     - 22,100 cells
     - 1,024

The cells limit is a ceiling at twice the corrected estimate, because synthesis settings alone
move a count by half. The cells are counted at the first synthesis of each level, ``TILES_PER_SLICE`` is then
set within its range to come nearest the planned size, and the planned size is corrected from that
count, never padded or cut. At 1,024 tiles the slice is 3,800 cells under its estimate and at 768
tiles 8,900 under, so 1,024 stays. The top is 6,100 cells over its estimate, most of it in the
write master (about 6,200 cells, with its 512-bit beat buffers) and the coverage engine (about
6,200 cells). The slice counts come from its synthesis at commit 16303bd and the top's from its
synthesis at commit f8007fc, both with the flow's synthesis settings.


Verification figures
====================

The testbench prints ``FIGURE throughput_pct N`` in its sustained workload run. N is 100 times the
workload's bound in cycles divided by the cycles measured, with the bound computed by the
reference model as in section Throughput bound and the AXI slave always ready. The goal is at
least 95. The diagonal run prints the same figure for its frames of blocks whose tiles all lie
in one slice, held to 95% too, and ``FIGURE one_slice_throughput_pct N``, the lowest of its four
frames of blocks on eight consecutive tiles of one anti-diagonal, also held to 95%. The
anti-diagonal run sends four such frames on each slice, holds each to 95% and every walk in them
to 9 edges (section Head banks), and prints ``FIGURE anti_diagonal_lowest_pct_sliceN``, the lowest
of slice N's four. It runs at 1,024 tiles and, on a copy of the RTL, at 768 (``make bench-768``).
Every run that makes updates prints ``FIGURE mask_latency_cycles N``, the largest number
of cycles seen in that run from a coverage result to its mask write, measured at all four slices.
The goal is at most 5.

The diagonal run also prints ``FIGURE one_slice_drawn_throughput_pct N``, the lowest of four
frames whose blocks take their eight tiles at random from a whole anti-diagonal of one slice,
held to 95% like the consecutive tiles, and ``FIGURE anti_diagonal_walk_edges N``, the most edges
from the first to the last mask read of a walk in its frames of eight consecutive anti-diagonal
tiles. Section Head banks gives 9 as the worst case of the chosen rule. The latency run prints
``FIGURE tile_count_lowest_pct N``, the lowest throughput of its groups of 40 blocks at each tile
count from 1 to 16 on one anti-diagonal of slice 0, each timed by its share of the frame's writes.
The frames run prints ``FIGURE queue_push_per_pop_pct N``, the words written into the entry
queue's banks for each word read out of them, counted at the queue macros' pins while every
slice has words waiting and the write channel is ready on every second edge, so that the pops
alternate between the banks on alternate cycles. These three are measurements without a goal.


Release 1.2: init-done interrupt
================================

After every core reset each slice writes all its heads empty (section Resets), and in release 1.1
software polls INIT_BUSY until that has ended before it starts a frame. Release 1.2 adds a sticky
status bit, INIT_DONE, which is set when INIT_BUSY falls and can raise ``irq``, so software can
wait for the interrupt instead. Junglefowl-TE interfaces gives its behaviour at the registers and
through each reset, in sections Registers, Status bits and their clears, and Resets.

The change goes in as a functional ECO on the frozen top of release 1.1. Only the top's register
block (``reg_block``) and frame control (``frame_control``) change, together with their wiring in
the top module. The slices, the ports, the pins, the die and the power grid stay as they are.

New registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 14 34

   * - register
     - unit
     - clock
     - reset
     - function
   * - INIT_DONE (STATUS[3])
     - frame control
     - ``clk``
     - core reset
     - set at the ``clk`` edge at which INIT_BUSY falls and held until a clear, a set winning over a
       clear that meets it
   * - clear-seen, bit 3
     - frame control
     - ``clk``
     - core reset
     - the clear level of STATUS[3] one cycle late, so that the clear acts in its first cycle
   * - IRQ_ENABLE[3]
     - register block
     - ``ctrl_clk``
     - control reset
     - lets INIT_DONE raise ``irq``
   * - STATUS clear level, bit 3
     - register block
     - ``ctrl_clk``
     - control reset
     - a write of 1 to STATUS[3], held for one ``ctrl_clk`` cycle

The ``irq`` register and bit 3 of the read data register keep their flops and get new input logic.
``irq`` takes INIT_DONE AND IRQ_ENABLE[3] as a fourth term, and bit 3 of the read data takes
INIT_DONE in a read of STATUS and IRQ_ENABLE[3] in a read of IRQ_ENABLE, where release 1.1 reads 0.
These two and the four new flops are the registers whose input cones the ECO builds.

Scan and clocks
---------------

Scan stays full, and the four new flops are scan flops. Each is stitched into an existing chain of
the same clock, next to a flop of the same register group. INIT_DONE and clear-seen bit 3 go into
one of the core's chains 12 to 14, and IRQ_ENABLE[3] and clear bit 3 into chain 15, which holds
the control domain's flops alone because their shift clock comes through the clock mux. A chain
grows by the flops that it takes, and because every scan flop of the kit inverts, an odd number of
them changes the chain's polarity from ``scan_in`` to ``scan_out``. The integration notes' chain
table must therefore come from the ECO's layout. The clock trees are kept and gain only the new
flops as sinks.

Crossings
---------

The new clear bit crosses from ``ctrl_clk`` to ``clk`` like the other three. The register block
holds it as a level for one ``ctrl_clk`` cycle, two ``clk`` cycles, with the clocks synchronous,
and the clear-seen bit lets it act in the first of them, so seeing it twice does no more than
once. INIT_DONE reaches the control domain like the other status bits. The STATUS read and the
``irq`` register take it directly, with no synchronizer, because the clocks are synchronous and
the path is a single ``clk``-cycle path (section Clocks).

Building the ECO
----------------

The frozen RTL, reference model, testbench and flow keep building release 1.1, and make rebuilds
its databases as before. The ECO's RTL and test changes are patches in eco/, which make applies to
a copy under the build folder. The patched RTL is synthesized with the frozen synthesis settings.
A script then carries the input cones of the registers above into release 1.1's final top
database. It places the new cells without moving any old cell, reroutes the nets that it touched,
and restores the fill and the supply connections. The slices' GDS is merged into the top's stream
as before.

The ECO has a separate sign-off configuration of the top, with the same limits as release 1.1, a
frozen table that compares its final layout with release 1.1's, and targets for the ECO (cells
added, nets rerouted). The ECO's record gives the figures. From release 2.0 the change is part of
the sources, and release 1.2 is built from its own commit, which holds the patches, the ECO's
scripts and its configuration.


Release 2.0: the 1.2 GHz grade
==============================

Release 2.0 is release 1.2's function from its own sources, closed at a core clock of 1.2 GHz on
release 1.2's outline. One layout is built and closed against the faster clock, and it is judged
at both grades: at 1.125 GHz by the specification's configurations and at 1.2 GHz by the grade's
own, which include the grade's limits. The outline, pins, pin order, macro placements and
orientations and the power grid are release 1.2's: the slice at 118.422 x 85.32 um and the die at
319.086 x 227.88 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock
     - 1.125 GHz grade
     - 1.2 GHz grade
   * - ``clk``
     - 0.889 ns
     - 0.833 ns
   * - ``ctrl_clk`` (``clk`` divided by 2)
     - 1.778 ns
     - 1.666 ns
   * - ``scan_clk``
     - 10 ns
     - 10 ns

Pins of both levels
-------------------

A level's pin placer picks each pin's place by the cells that the pin connects to, so a netlist
changed by the grade would move the pins. Both levels therefore place every signal pin where
release 1.2 has it, on its layer and with its shape, from files written from release 1.2's final
DEFs by ``scripts/pin_positions.py`` (constraints/pins/), so that the pin order and the slices'
port clusters stay as they were and the faster part drops into the same place.

Constraints and design files
----------------------------

The constraints stay one set of files by mode and level. The core period is the variable
``CLK_PERIOD_PS``: each sign-off configuration sets it for its functional mode, and the flow sets
it to 833, the grade that the layout closes at. Without it the constraints stop. ``ctrl_clk`` is
generated from ``clk`` and follows it. The period also stands in each level's design file, where
the bench takes its clock and the power run its period, so the grade's design files are made from
the 1.125 GHz ones by a make rule that changes the clock periods and nothing else. The grade's top
configuration reads the grade's slice report, so its levels check and the slices' power and drop
are those at 1.2 GHz, and the grade passes only as a pair.

Figures derived from the period
-------------------------------

The port budgets of the die's edges are absolute delays, the shares of the clip-and-cull unit,
the fabric and the host bridge, and stay as they are. The slice's budgets are a share of the
period and follow it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.125 GHz
     - 1.2 GHz
   * - west edge (``prim_``), inside the die after 400 ps and the 27 ps uncertainty
     - 462 ps
     - 406 ps
   * - east edge (``m_axi_``), after 490 ps and 27 ps
     - 372 ps
     - 316 ps
   * - north edge (AXI4-Lite, ``irq``, ``ctrl_clk``), after 800 ps and 27 ps
     - 951 ps
     - 839 ps
   * - slice port budget, the top's 55% (the slice's input and output delay)
     - 489 ps
     - 458 ps
   * - the slice's 45%, before the 27 ps uncertainty
     - 400 ps
     - 375 ps
   * - setup repair margin past the period: slice tree and route, slice ECO, top
     - 25, 10, 5 ps
     - 25, 10, 5 ps
   * - hold repair margin, every stage
     - 10 ps
     - 10 ps
   * - SRAM clock pins: buffer above the nearest leaf
     - 3 levels
     - 3 levels

The repair margins are kept in ps. They cover how far the flow's wire estimates read a path
better than the extraction does (section Hold margins), which the period does not change. In the
first trial at 0.833 ns (record 20) the slice's estimate at global route read its worst setup end
40.2 ps against 45.0 ps extracted, and at the 200 worst ends the estimate read 3.6 ps better at
most, so 25 ps still covers the gap. Hold does not move with the period, and neither does its
margin. The SRAMs stay clocked three tree levels early: at 0.833 ns their writes kept 136.9 ps of
setup at the top (link data into a staging macro) and 328.4 ps in the slice, and their reads gain
the same time.

The macro power estimates scale with the clock: 3.2 mW for each 128 x 64 and 256 x 64 macro,
2.14 mW for each 256 x 34 and 4.8 mW for each 64 x 256. With release 1.2's drops scaled the same
way, the slice's drop is about 0.30% and the top's about 1.98%, 2.28% for both levels against 3%.

Where the time comes from
-------------------------

At 1.125 GHz release 1.2 held +66.0 ps in the slice and +13.3 ps at the top. The grade removes
56 ps from every core path, 112 ps from every control path, and 56 ps from each path between
``clk`` and ``ctrl_clk``, which is one ``clk`` cycle long. Record 20 lists release 1.2's 70 ends
under 56 ps and the first trial's groups, by cause. The slice closed at 0.833 ns with the flow
alone (+51.6 ps). At the top the only failing cause was the fabric's ready inputs into the write
master's clock-gate enables: a clock gate stands at the root of its branch, about 196 ps ahead of
the registers from which the port budget counts, so a port into its enable loses that much. The
rule for release 2.0 is therefore that no ``m_axi_`` or ``prim_`` input reaches a clock-gate
enable or more than a few gates of logic before a register.

The coverage engine's two setup stages (the edge products in setup 1, the five-term sum of the
first tile's edge values in setup 2) and the write master's word formatting are the longest
logic, and held 19 to 40 ps at 0.833 ns in the first trial. They stay as they are while they hold
at sign-off. A stage added there would go ahead of the step register, where it costs nothing
against the five-cycle bound, which starts at the coverage result, and nothing in the buffer-turn
loop, which starts at the step register. A stage between the step register and the coverage
result would lie inside that loop: at 96.5% the one-slice anti-diagonal run takes about 16.6
cycles a block, and half a cycle more a block would bring it to about 93.7%.

Cycle 2 of the bound is the wire into the farthest slice. At 1.125 GHz the top's side of the
boundary held at least 196.6 ps and the slice's side at least 90.0 ps (``word_ready`` in
``u_slice3``). With the split of 458 and 375 ps those become about 165.8 and 64.8 ps.

Handshake at the write port
---------------------------

The fabric's ready inputs arrive 490 ps into the cycle, which leaves 316 ps inside the die at
0.833 ns after the 27 ps of uncertainty. The master still acts on the live ready at every edge.
A copy of the ready registered first would tell the master one edge late that a beat was taken,
so with ``m_axi_wready`` at 1, 0, 1, 1 it would drop the beat refused at the second edge and send
the next one twice. The safe form of that copy sends one beat every other cycle.

We keep the ready off every clock-gate enable instead. Each ready enters through one gate, a hold
that is high while its channel is valid and not ready:

   address_hold = m_axi_awvalid and not m_axi_awready

   data_hold = m_axi_wvalid and not m_axi_wready

The AW and W registers have no clock gate. Each bit keeps its value while its hold is high and
otherwise takes the next write's value from the beat buffer, the landing beat or the formatted
queue word, chosen by registered state only. A channel that is free therefore reloads at every
edge, and the value taken at the edge where the next write loads is the write presented. The holds
reach these registers through a buffer tree and one multiplexer a bit. Apart from them, the
readies reach only one-bit flags, which the counts and pointers of the beat buffer and the
formatted words take one cycle later, as the counts already did. The slots of the beat buffer are
written by every landing beat at the free slot, and only the flag ``beat_pushed`` says whether
the beat stays there or has gone straight to the W register, so their clock-gate enables depend
on registers alone.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - register
     - bits
     - input from the readies
   * - ``m_axi_wdata``, ``write_lanes``
     - 520
     - holds while ``data_hold`` is high
   * - ``write_address``
     - 34
     - holds while ``address_hold`` is high
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``loaded``, ``beat_popped``, ``beat_pushed``,
       ``word_sent``
     - 6
     - the write loads, or its source is taken, when no hold is high and a write is waiting
       below the limit of 16

The strobes are kept as eight lane bits, and each drives its eight ``m_axi_wstrb`` outputs. AW and
W of a write still load together and complete apart, the next write loads in the cycle after the
later handshake, and at most 16 writes are outstanding. With the fabric always ready, one write
leaves each cycle. While a valid is low, ``m_axi_awaddr``, ``m_axi_wdata`` and ``m_axi_wstrb``
follow the next candidate and carry no defined value.

We took this form over a two-entry output buffer. That buffer would take the ready only into its
valid bits and read pointer, but it adds 554 flops for the second entry and puts the pointer's
tree and a multiplexer on every AW and W output, whose own budget is also 316 ps.

Input link
----------

No ``prim_`` input reaches a clock-gate enable, and each reaches its registers through a few gates
at most. The link register sits behind a clock gate enabled by the registered ``prim_ready`` alone.
A cycle with ``prim_ready`` at 1 is one in which the link register is empty or is taken by setup 1,
so we load the register in every such cycle, whether or not a transfer is offered, and
``link_valid`` takes the live ``prim_valid`` to say whether the load holds a transfer. Where the
next cycle needs the transfer at once (the slot count, the next buffer, ``prim_ready``),
``prim_valid`` and ``prim_end`` only choose among next values prepared from registers. Everything
else reads the link register one edge after acceptance. While a block is open, the link
register's tag and buffer are the block's own, because the register loads nothing else there.
The gatherer therefore keeps no open tag of its own, and a pair write takes its address from the
slot and tag of the transfer still in the link register. Frame control sees ``prim_valid`` only
in ``frame_start``. Its state follows that register into RUN one edge later and leaves RUN when
the marker stands in the link register. Frame start and end, ``prim_ready`` and every output keep
their cycles, and throughput is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - input
     - registers it reaches
   * - ``prim_valid``
     - ``link_valid``, ``prim_ready``, ``frame_start``, and the gatherer's ``open_count``,
       ``next_buffer``, ``alloc``, ``pair_load`` and ``write_valid``
   * - ``prim_end``
     - ``link_marker``, ``link_slot``, ``link_last``, ``prim_ready``, and the gatherer's
       ``open_count``, ``next_buffer``, ``alloc`` and ``pair_load``
   * - ``prim_data``
     - ``link_data`` only, with no logic between

Tests of the changes
--------------------

Release 2.0 kept release 1.2's bench. All twelve runs pass on the changed RTL at 0.889 and 0.833
ns with release 1.2's figures (throughput 99.4% and 98.5%, the one-slice anti-diagonal run 96.5%,
mask latency 5 at every slice). The random run stalls W at 60% and AW at 70% ready and checks
every word written. A copy of the master that advanced on registered readies failed that run,
with a block beat written twice and records that differ in memory.

Release 2.2 adds to the bench the cases that release 2.0 could only run on copies of it
(Junglefowl-TE testbench, section Write port and register runs):

* Fixed ready patterns and the fabric always ready. The random run refuses W at the first edge of
  every other write (ready 1, 0, 1, 1), refuses one edge in four on AW alone or on both channels
  at each offset, and prints each profile's write rate. The registered-ready copy fails the
  pattern on W by itself.
* An error response while either channel stalls. The random run answers writes with SLVERR or
  DECERR at 3% and 5%, at 100%, 70/60%, 50/50% and 30/30% ready and with AW or W ready at one
  edge in four, and after each round checks WRITE_ERROR and the captured address and response
  of the first failed write.
* The limit of 16 outstanding writes followed by more traffic. The random run and the last frame
  of the frame end run answer 17 to 35 cycles after each write, so that 16 stay owed, and every
  write that loads once a response frees the limit is checked in memory.

The port's depth and the absence of clock-gate enables on the readies stay outside the bench.
Simulation cannot show them, and the timing reports of the placed top and ``make
signoff-port-gates`` check them.

The link register is now clocked in every cycle with ``prim_ready`` set rather than on each
acceptance, which costs clock power while the source pauses. The write master's AW and W registers
(554 flops) are now clocked at every edge, and take a new value whenever their channel is free: on
a copy of the bench the changed registers of both units clocked 700.6 bits a cycle in the workload
run against 648.6 before, and with the fabric stalling the AW and W registers clock 554 bits a
cycle against 306. The power figures of release 2.0 come from the workload run and include this. Its contents while ``link_valid`` is
0 differ from before and are read by nothing. From release 2.2 the random and frame end runs put
random data and ``prim_end`` on the idle link, so a register that took an idle load for a
transfer would show. The testbench accepts a marker in the first cycle of a frame and markers
behind records still in coverage. The registers run lands the write that clears ENABLE from two
edges before a frame's start edge to one edge after it, which puts ENABLE at 0 in the deciding
cycle and in the frame's first cycle. The frame waits in the first case and starts in the
second, since the state moves to RUN on ``frame_start`` whatever ENABLE reads.

Release 2.1: hold recovery at the top
=====================================

Release 2.1 keeps release 2.0's RTL, constraints, outline, pins and pin order, macro placements,
power grid and slice layout, and both grades' limits. It changes how the top's layout is made, so
that the top carries the hold buffers that its clock trees need and no more. Record 24 gives the
measurements and the trials behind each figure here, record 25 the release's run.

Where release 2.0's hold buffers came from
-------------------------------------------

Release 2.0's top placed 2,777 hold buffers, 2,192 of them at the route stage, whose repair ran on
the global routes' estimates. Those estimates went by the platform's wire values and priced the
clock trunks by the layers they would take: on release 2.0's tree they read the leaf registers'
clock about 40 ps later than the extraction did, and unevenly, so that the crossings read +28 ps
of skew at FF against +13 ps extracted, the buffer slots into the entry queue's bank ports +56 ps
against +12 ps, and ``m_axi_wready`` into the W registers +39 ps against +29 ps. The repair found
1,219 ends under its margin there and put 2,146 buffers on them; on the extraction the staging
and queue writes needed none. The skew of the tree itself was small: at FF the crossings +13.4
ps, the staging writes' lead 24.1 ps, the entry queue's slots into the bank ports +12.1 ps, the
beat slots into the W registers +11.0 ps, the ``prim_`` inputs +3.8 ps.

Estimates that foretell extraction
----------------------------------

Every stage of the top now reads the kit's extraction rules (``rcx_patterns.rules``) after its
wire values, so that the placement, tree and global-route estimates foretell the extraction: at
the ECO stage they read the worst hold end within a few ps of it. The tree is built on them too.
Since the estimates no longer read worse than the extraction, the setup margins, which had been
covered by that pessimism, are kept explicitly: 15 ps at the tree and route stages and 12 ps in
the repair on extracted wires and the ECO (release 2.0: 5, 5 and 3 ps), because the sign-off reads
the top's worst port path a few ps under the flow and flat timing reads it from the mean clock
arrival over the slices' registers too.

The SRAMs' clock lead
---------------------

An SRAM's write pins need 50 ps of hold and the 8 ps of uncertainty, against a register's
clock-to-output of 35 to 43 ps at FF, so each staging and queue SRAM is clocked ahead of the
registers that write it. Its clock pin hangs, behind a buffer of its own, from the net the fewest
tree levels above its nearest leaf (three to six) that give it a lead of at least 35 ps at FF on
the tree stage's estimates, counted from the mean clock arrival of every register that launches
into its inputs: both launch groups of a staging SRAM, the gatherer's pair data and the link's
data, and the write master's read requests (beat index, block tag) that share its address and
enable. A buffer level adds about 20 ps of lead at FF and 35 ps at SS, which the writes' setup at
SS pays, and the reads' setup gains. In release 2.1 all four SRAMs hang three levels up:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - SRAM
     - lead at FF, tree stage
     - lead at SS, tree stage
     - write hold at FF, extracted
     - write setup at SS, 0.833 ns
   * - staging 0
     - 47.1 ps
     - 81.8 ps
     - +30.4 ps
     - +173.9 ps
   * - staging 1
     - 40.8 ps
     - 72.6 ps
     - +64.2 ps
     - +110.0 ps
   * - queue 0
     - 42.5 ps
     - 79.1 ps
     - +27.9 ps
     - +444.8 ps
   * - queue 1
     - 45.0 ps
     - 82.5 ps
     - +45.9 ps
     - +380.5 ps

The lower bound is the write hold at FF over both launch groups: a staging SRAM's write master
group (its read requests) holds +99.5 to +131.6 ps, the gatherer's and the link's pair data +30.4
and +64.2 ps. The upper bound is the write setup at SS, of which the link data into staging 1
leaves the least, 110.0 ps at 0.833 ns; the lead could grow by about three levels before it ran
out. The hold and setup figures are the flow's own on the release's extraction.

The AXI4-Lite capture registers
-------------------------------

In shift mode the control domain's registers are clocked about 30 ps after the mean clock arrival
of all registers, from which the AXI4-Lite inputs' budgets count, and the repair put five buffers
on each bit of write data. The registers that capture those inputs (write data, write and read
address, strobes) hang from a leaf buffer of their own one tree level higher, in both modes. Their
setup from the 800 ps budget has room. The clock mux's legs and the rest of the control tree are
unchanged.

The classes that keep their tree
--------------------------------

- The crossings (``ctrl_clk`` into ``clk``): on estimates that foretell extraction the tree clocks
  the frame control's copies 9 ps (FF) before the configuration registers that launch into them,
  and 19 buffers remain, so no branch is moved.
- The write master: its AW and W registers keep their latency and no skew is set inside the
  master. The beat slots capture the staging SRAMs' reads, and a buffer on their gated branches,
  with the SRAMs three levels early, put 146 buffers on those reads in a trial; the slots into the
  W registers read +6 ps of skew and hold 16 buffers.
- The ``prim_`` capture registers stay. The link registers sit 12 ps (FF) after the mean from
  which the inputs' budgets count, but they launch into the coverage engine's first stage, the
  gatherer and staging SRAM 1 with 11 to 30 ps of hold, so a buffer level earlier would put about
  as many ends under the margin as it frees at the ports. The class keeps 291 buffers.

Hold margin and the gap to the sign-off
---------------------------------------

Every hold repair at the top keeps 11 ps. The margin is at least 10 ps and at least the gap
between the flow's hold figures and the sign-off's plus release 2.0's floor of 1.1 ps. The gap is
measured on each release's layout by ``make hold-gap-top`` (the ends that a sign-off run lists at
FF and at SS in each mode against the flow's slack at the same end on the layout's extraction): it
was up to 6.0, 6.7 and 3.3 ps at FF on three trial layouts, and on release 2.1's it is 3.3 ps at
FF and 6.0 ps at SS, both on the link register's ``link_data[210]``, against a margin of 11 ps. The flat check
reads the flow's own worst hold end, which the margin also sets, and release 2.0's flat figure in
functional mode was 10.1 ps. The ECO's extra buffer on ``ctrl_clk`` to ``clk`` ends under 10 ps
stays.

Result
------

On the release's layout the top places 770 hold buffers (release 2.0: 2,777) and 27,439 cells
(29,584), 104,059 in all with the four slices (106,204). Run release-7's figures are in record 25
and the README.

Release 2.2: the review's cases in the bench
============================================

Release 2.2 keeps release 2.1's RTL, constraints and layout and moves into the bench the cases
that the design reviews had run only on copies of the bench or the RTL. They are phases of the
twelve runs, and a list monitor that every run carries holds the walk, chunk and list rules at the
write port and at the SRAM models' pins. Junglefowl-TE testbench gives each run, each monitor and
the faults that its checks were seen to catch, and tables the reset rules of section Resets
against the runs that cover them. Rows whose cover is a comparison of two RTL versions, a
synthesis or layout trial, or a signal inside the design say why a bench cannot hold them.

One new case fails on the RTL. Blocks of eight tiles drawn at random from a whole anti-diagonal of
one slice read 94.4% of the bound on slice 0, under the 95% that ``test=diagonal`` holds them to.
Eight consecutive tiles of an anti-diagonal put at most three in one head bank (section Head
banks), but a random draw puts four to six in one bank in up to 82 of a frame's 128 blocks. A bank
can be read on at most two of any four edges, so such a walk takes 10 to 12 edges, and the next
block of its buffer waits. No issue order can shorten it, so the fix is a bank rule that spreads a
whole anti-diagonal, or a change to the buffers, either of which changes the slice and the top.
That is left for a later release, and the run stands in tb/pending. The sign-off's coverage and
mutants checks need every run to pass, so they stand there too, and their figures for this bench
come from a copy whose only change is that case's bar.

The measurements also grew. ``make hold-gap-top`` compares the flow's hold with the sign-off's at
SS as well as FF, in both modes, and ``make drc-contents`` shows what each DRC window holds, which
tells the windows that the sign-off's weighted draw seldom takes.

Release 2.3: the mended top
===========================

Release 2.3 changes the top alone. The slice's RTL, constraints and layout are release 2.2's, and
so are the top's outline, pins, macro placements and power grid. Record 27 gives the faults, the
trials and the release's run.

Allocator, write port and reset valids
--------------------------------------

The allocator's next index is 22 bits wide and wraps to 0 on the grant of chunk 0x3FFFFF. A flag
set on that grant keeps the pool empty until the next frame start, so no index is granted after
0x3FFFFF and POOL_NEXT then reads 0 (Junglefowl-TE interfaces, section Registers).

The write master counts a write as owed from the edge after its load and a response from the edge
after its handshake. Its limit of 16 adds the write loaded in the last cycle and takes off the
registered response and the response taken at the current edge, so that write n + 16 loads at the
edge that takes write n's response and is presented from it. ``m_axi_bvalid`` thereby reaches the
one-bit load decision, beside the readies, and no wider register or clock-gate enable. The port
then keeps one write a cycle for responses up to 15 cycles after their address handshake (section
Outstanding writes and tags).

``m_axi_awvalid``, ``m_axi_wvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are each an AND of
the register and the domain's reset pin, ahead of the synchronizer, so that they are 0 whenever the
pin is low. The logic behind them keeps the synchronized reset. The gated path is as asynchronous
as the pin's wire to its synchronizer and gets the same 444 ps, from pin to pin, in both modes. A
max delay to an output port subtracts the port's output delay, so the constraints give 490 + 444,
800 + 444 and 2,500 + 444 ps.

The slices' mask and head SRAMs take the 10% typical-only derate in the top's constraints too,
where flat timing loads them. The top's own runs read the slices' timing views, which hold no such
macro, and the set is empty there.

Clock tree changes
------------------

The changed netlist gave a new placement and tree, and the first layouts took 1,095 hold buffers
against release 2.1's 770. Two classes that the tree had balanced to one latency made most of the
difference, and each now has a stated skew:

- The coverage engine's step registers copy the s2 stage's registers with no logic between, each
  group behind a clock gate of its own. With the step branch 2.5 ps late at FF, about 180 of those
  copies fell under the 11 ps hold margin. The step registers' clock gate hangs one tree level
  higher, about 22 ps ahead at FF.
- The slices launch into the entry merge's registers through short paths with about 480 ps of
  setup to spare. Balanced at SS alone, the slices came out level with the top at FF and those
  paths took 76 to 146 hold buffers. The slice clock pins now get buffers until each slice's
  registers are at least 5 ps behind the top's at both corners on the tree stage's estimates (one
  buffer, 20 to 33 ps behind).

The ECO stage's hold repair keeps the stage's 12 ps setup margin, since with a floor of 0 it put
buffers on the ``m_axi_wready`` trunk, the worst setup path. Flat timing counts the port budgets
from the mean clock arrival over all registers, which the later slices move later, so the
``m_axi_wready`` path into the W registers keeps less there than at the top's own sign-off.

Result
------

On the release's layout the top places 904 hold buffers (release 2.2: 770) and 27,230 cells
(27,439), 103,850 in all with the four slices (104,059). Run release-9's figures are in record 27
and the README.
