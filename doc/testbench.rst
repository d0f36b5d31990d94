======================
Junglefowl-TE testbench
======================

The testbench (``tb/binner_tb.sv``) drives the binner at its ports alone. A primitive source
offers records on the link, a fabric model takes the AXI4 writes into a sparse memory and checks
every list, head and block against the reference model's case files (``tests/cases/``), and a
host drives the register port at ``ctrl_clk``. The SRAM models in ``tb/macros/`` record the pins
of the mask, head and queue macros, which the latency and list monitors read. Nothing in the
bench reaches inside the design, so every run also passes on the synthesized and final netlists.

Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` when every check held. The
sign-off command allows twelve runs and 40 seconds in all, because gate simulation and the mutant
check repeat them; ``make bench`` prints each run's time.

Traffic and throughput runs
===========================

These runs send the case frames with the fabric always ready, unless the table says otherwise.
Every frame's blocks, lists and head table are checked in memory against the reference model, as
in every run. A throughput figure is 100 times the model's bound (Junglefowl-TE binner, section
Throughput bound) over the cycles from the frame's first accepted transfer to its last block or
list write, so it leaves out the head table that every frame ends with.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - frames
     - checks and figures beyond the memory image
   * - ``workload``
     - one frame of 166 blocks of 4, 8, 16 and 64 touched tiles, with a diagonal block after
       every eighth group of four
     - ``throughput_pct`` at least 95, ``cycles``; the activity for the power figures
   * - ``latency``
     - probes in every tile-row phase and closes right behind one-slice updates; twelve buffer
       turns with boxes of span 2; 40 blocks on eight tiles of a main diagonal of slice 0, then
       40 at each tile count from 1 to 16 on an anti-diagonal of slice 0
     - mask latency at every slice, a walk's first mask read one edge after the block's last
       update when the walker is idle, every main-diagonal walk in 8 edges;
       ``tile_count_lowest_pct``
   * - ``diagonal``
     - 21 frames: diagonal, column and one-slice blocks; four frames of 128 blocks on eight
       consecutive tiles of one anti-diagonal, one a slice; four of 128 blocks on eight tiles
       drawn at random from a whole anti-diagonal; 40 and 160 blocks of consecutive tiles on
       slices 0 and 2
     - the first nine frames at least 95%, ``one_slice_throughput_pct`` and
       ``one_slice_drawn_throughput_pct`` at least 95, ``anti_diagonal_walk_edges``
   * - ``pile``
     - 300 blocks on one tile, with 15 records that cover nothing
     - BLOCK_COUNT of 301 blocks, a list of 300 entries
   * - ``pool``
     - a frame that needs far more chunks than its pool, with the write channel held until the
       pool runs out; a frame on the limit written meanwhile
     - POOL_EMPTY, ``irq``, POOL_NEXT and the live limit through exhaustion and two extensions
   * - ``frames``
     - four frames back to back, two on one pool and two on alternating pools loaded while
       the frame before runs; a frame in which every tile has a list of its own
     - POOL_NEXT after each frame, the head banks for all 4,096 tiles,
       ``queue_push_per_pop_pct``

The latency run's last frame measures the walks tile count by tile count. Each group of 40 blocks
is timed at the write port by its share of the frame's block and list writes, from the write that
completed the groups before to the write that completes its own. The blocks of neighbouring groups
interleave there, but they write nearly as many beats a block, so a group's count is off by a few
writes at most. The first group, on the main diagonal, also takes the frame's fill. The mask read
pins give each walk's length, from its first read to its last. The close's capture and the read
bit lie inside the design, so the run places them by the plan's walk table: the close is captured
two edges before the block's last update is written, and the read bit is set one edge after the
walk's last mask read. On the current RTL the run prints:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - tiles a block
     - throughput
     - walk, edges (mean)
     - close to read bit, edges
   * - 8 (main diagonal)
     - 95.5% (with the fill)
     - 8 (8.0)
     - 11
   * - 1 to 5
     - 99.8% to 100.9%
     - 1 to 5, one a tile
     - 4 to 8
   * - 6
     - 99.8%
     - 6 to 8 (6.3)
     - 9 to 11
   * - 7
     - 99.1%
     - 7 to 9 (7.7)
     - 10 to 12
   * - 8
     - 98.2%
     - 8 to 9 (8.4)
     - 11 to 12
   * - 9 to 16
     - 100.0%
     - 9 to 21 (16 at 16 tiles)
     - 12 to 25

From nine tiles on the write port limits the rate, and the walks that wait for it do not slow the
frame. The diagonal run prints the walk lengths of its main-diagonal frame and of its eight
anti-diagonal frames in the same form. In the frames of eight consecutive tiles, 67 of the 128
walks of slices 0 and 2 take 9 edges and the rest 8, and every walk of slices 1 and 3 takes 8. The
frames that draw eight tiles at random from a whole anti-diagonal put four to six of a block's
tiles in one head bank in 34 to 82 of their 128 blocks, and their walks take up to 12 edges. Slice
0's frame reads 94.4%, under the 95% that the run holds it to, so the run fails on the current RTL
and stands in tb/pending. The frames of 40 and 160 blocks on slices 0 and 2 are printed only:
93.3% and 93.4% at 40 blocks, where fill and drain alone take about 4.6%, and 96.7% and 96.9% at
160.

The frames run's last frame gives every tile a list of its own: blocks 0 to 3 hold one full row a
record and blocks 4 to 7 one full column, so a tile's two entries name its row and its column. Its
walks keep every slice's words waiting for the merge. For the first 1,200 cycles the write channel
is ready on every second edge, so the queue pops from its two banks in turn, one word every two
cycles. Counted at the queue macros' pins while the queue holds words, it then takes 468 pushes
for 452 pops, and only one edge in 919 reads one bank and writes the other. The pop's bank and the
waiting push's bank meet at every pop, so the queue takes one push a pop and does not fill,
although the merge has a word every cycle. In a trial with the ready drawn at random at 50%
instead, the queue took 164 pushes for 100 pops.

Write port and register runs
============================

Reset runs
==========

Monitors
========

Two monitors run in every run, and they see only the binner's ports and the pins of the macro
models. The latency monitor times each probe's mask writes at all four slices (at most 5 cycles)
and, where a test asks, the walk's first mask read after the block's last update. The list monitor
(``tb/list_monitor.sv``) follows the head, mask and queue macros, the records accepted on the link
and the writes at the write port, and checks the rules below, each from the specification. The
monitors take notice only after the first reset, and clear their state in each core reset. Rows
are named by their section of the design review (Review of the buffer turn, Review of the
head-bank rule) and their number.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - observed
     - rule
     - design review rows
   * - head pins, writes of an empty head
     - A flush or a head initialisation writes each of its slice's 1,024 bank addresses once,
       and no walk writes a valid head in any slice while one runs.
     - buffer turn 1 (FLUSH during a walk), head-bank rule 3
   * - head pins, valid heads of fill 1
     - A chunk starts one head in a frame, and the granted chunks below the highest started
       one that no head has started never number more than 16, the four reserves of four.
     - buffer turn 6
   * - head pins and the head table at the port
     - Each head that the flush writes to memory comes from the bank and address of its tile
       (section Head banks) in its tile's slice, and each valid head's chunk was started by a
       walk at that place.
     - head-bank rule 1 and 3
   * - mask pins, writes
     - An update reaches a buffer at least 8 edges after the slice's last read of it, and a
       tile's first update in a block (a whole 16-bit field) comes only after the walk has read
       that field's word since the field was last started.
     - buffer turn 2
   * - mask pins, reads
     - A read of one buffer comes at least 5 edges after the slice's last read of the other,
       and a walk that reads a buffer again after the other buffer's walk began needs an
       update of that buffer between.
     - buffer turn 3
   * - write port and link
     - A frame's list writes before its head table equal the heads that its walks wrote back
       at the head pins, and no block or list write follows the head table's first write. No
       entry names a block before the block's 16th record, or the frame's marker, has been
       accepted on the link, since an entry follows its block's close.
     - buffer turn 1, 5

Several quantities that the review names live inside the design, and no port or pin shows them:
the slice's reserve count and its requests, the allocator's pending counts, the tag table's frees,
the top's walk-pending flags and settle counts, the close's capture, the read bit, the slice's
word buffer and its retry queue. Their faults are seen by the rules above instead. A reserve or
allocator count above four strands or repeats chunks, which the chunk rules see. A tag freed while
its words wait gives them the address of the block that takes the tag next, which is still open at
the link. A stale read bit lets the next block's updates reach a buffer that the walk still reads,
which the mask rules see. A word pushed into a full word buffer is lost and leaves a head written
back without its list write, and a walk that starts beside a retry reads the other buffer too
early. The fabric model also refuses a chunk started twice in one frame at the port.

Each rule was seen to fire on a copy of the RTL with a fault put in by hand, in scratch space and
not kept:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - fault
     - first failure
   * - allocator: a request served from its register is not counted off
     - ``test=workload``: 38 chunks from 1 to 56 started, 18 granted chunks among them unused
       (the only failure of the run)
   * - slice reserve: asks for a fifth chunk
     - chunks started twice at the head pins in ``workload``, ``pool`` and ``frames``, and by
       the fabric at the port
   * - slice reserve: a grant taken from the port register is not passed over
     - chunks started twice at the head pins
   * - top: settle count of 1
     - updates 0 to 4 edges after a walk's read of their buffer
   * - slice: read bit set while the close is pending, or as soon as the walk starts
     - updates after a walk's read of their buffer
   * - slice: a walk ends with a retry queued, or with a tile still in stage 2
     - the other buffer read 1 to 4 edges after the walk's last read
   * - slice: word credit for six words in a buffer of four
     - ``test=frames``: 162 list writes before the head table for 166 write-backs, then heads
       from the wrong places; the fabric's list checks in ``workload``
   * - tag table: a tag freed with its words still in the queue
     - ``test=workload``: an entry of block 70 written after 1,124 records, before block 70's
       last record was accepted
   * - top: FLUSH without waiting for free tags
     - ``test=latency``: 297 list writes before the head table for 299 write-backs, and writes
       after the head table began; ``workload`` hangs and its watchdog fires
   * - slice: a bank also blocked while its tile is in stage 1
     - ``test=latency``: a walk of eight main-diagonal tiles in 11 edges (the only failure)
   * - slice: bank term of the index turned the other way (q + bank)
     - heads from the wrong bank at the flush and head chunks started in the wrong bank; with
       these two checks left out, ``workload`` and ``frames`` pass, since the memory image
       stays right
   * - slice: head write-back to the even address of each pair
     - an address emptied twice in one flush

Reset rules and the runs that cover them
========================================

Figures
=======

Each figure is printed as ``FIGURE name value`` by the run named. The limits of the sign-off
configurations judge ``throughput_pct`` and ``mask_latency_cycles``, and the bench itself fails a
run whose figure misses the goal below. The figures count cycles, so they are the same at 0.889
and 0.833 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 14 40 16

   * - figure
     - run
     - what it measures
     - goal, current RTL
   * - ``throughput_pct``
     - ``workload``, ``diagonal``
     - the workload frame; the diagonal run's frame of blocks whose tiles lie in one slice
     - at least 95; 99.4, 98.5
   * - ``cycles``
     - ``workload``
     - cycles of the workload frame
     - none; 5,137
   * - ``one_slice_throughput_pct``
     - ``diagonal``
     - the lowest of four frames of 128 blocks on eight consecutive tiles of an anti-diagonal
     - at least 95; 96.5
   * - ``one_slice_drawn_throughput_pct``
     - ``diagonal``
     - the lowest of four frames of 128 blocks on eight tiles drawn from a whole anti-diagonal
     - at least 95; 94.4, listed in tb/pending
   * - ``anti_diagonal_walk_edges``
     - ``diagonal``
     - the longest walk, first to last mask read, in the four frames of consecutive tiles
     - none (9 by the plan); 9
   * - ``tile_count_lowest_pct``
     - ``latency``
     - the lowest of the groups of 40 blocks at each tile count from 1 to 16
     - none; 98.2
   * - ``queue_push_per_pop_pct``
     - ``frames``
     - queue bank writes per bank read while every slice has words waiting and the write
       channel is ready on every second edge
     - none; 103.5
   * - ``mask_latency_cycles``
     - every run with probes
     - the most cycles from a coverage result to its mask write, at all four slices
     - at most 5; 5
