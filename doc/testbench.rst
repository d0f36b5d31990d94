=======================
Junglefowl-TE testbench
=======================

The testbench (``tb/binner_tb.sv``) drives the binner at its ports alone. A primitive source
offers records on the link, a fabric model takes the AXI4 writes into a sparse memory and checks
every list, head and block against the reference model's case files (``tests/cases/``), and a
host drives the register port at ``ctrl_clk``. The SRAM models in ``tb/macros/`` record the pins
of the mask, head and queue macros, which the latency and list monitors read. Nothing in the
bench reaches inside the design, so every run also runs, with the same checks, on the synthesized
and final netlists.

Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` when every check held. The
sign-off command allows twelve runs and 40 seconds in all, because gate simulation and the mutant
check repeat them; ``make bench`` prints each run's time. ``make bench`` also runs
``test=anti_diagonal``, which the sign-off's list of twelve leaves out, and ``make bench-768`` runs
it again at 768 tiles a slice (section Runs at 768 tiles). ``make test`` and CI run both. A failing
run that a pending list names counts as a listed miss and does not fail ``make bench``. The script
reads its lists from ``BENCH_PENDING`` (``tb/pending signoff/pending`` when unset), and an empty
value lets no entry excuse a run.

The sign-off command and ``make bench`` run the bench in two states. In a four-state run of the
simulator, ``test=resets`` and ``test=axi_reset`` stop after 20 errors, mostly ``s_axil_rvalid
with no read owed data`` from the host's port check (first at cycle 36,601 and 10,381), on the
release 2.2 bench and RTL as on the current ones. The fault is the bench's: where a reset ends on
a ``clk`` edge that is a falling ``ctrl_clk`` edge, the host's read task raises ``arvalid`` in the
same time step as the host's own counter samples it at that falling edge, so the counter misses a
read that the register block then takes and answers. A copy that starts the read at the next
rising ``ctrl_clk`` edge passed that phase and failed the same way at the next such read. The
host is not changed yet, so the four-state results of those two runs are not relied on. The other
ten runs pass there, ``diagonal`` but for its listed miss.

Traffic and throughput runs
===========================

These runs send the case frames with the fabric always ready, unless the table says otherwise.
Every frame's blocks, lists and head table are checked in memory against the reference model, as
in every run. A throughput figure is 100 times the model's bound (Junglefowl-TE binner, section
Throughput bound) over the cycles from the frame's first accepted transfer to its last block or
list write, so it leaves out the head table that every frame ends with. The figure is printed
rounded to tenths, but the 95% goal is judged on the cycles: a frame fails when 100 times its bound
is less than 95 times its cycles. A frame of 128 blocks on eight tiles has a bound of 2,048 cycles,
so it passes at 2,155 cycles (95.0%) and fails at 2,156, which also prints 95.0.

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
   * - ``anti_diagonal``
     - 16 frames of 128 blocks, four on each slice in turn. Each block has two one-tile records
       on each of eight consecutive tiles of one of the slice's anti-diagonals, in random order.
       The anti-diagonal is drawn at random among those of at least eight tiles, and the eight
       tiles at a random place on it.
     - every frame at least 95%, and every walk at most 9 edges from its first to its last mask
       read, with each frame's walk lengths printed. ``anti_diagonal_lowest_pct_sliceN`` is the
       lowest of slice N's four frames and ``anti_diagonal_lowest_pct`` the lowest of all 16
   * - ``pile``
     - 300 blocks on one tile, with 15 records that cover nothing
     - BLOCK_COUNT of 301 blocks, a list of 300 entries
   * - ``pool``
     - a frame that needs far more chunks than its pool, with the write channel held until the
       pool runs out; a frame on the limit written meanwhile; on the last 16 chunk indices
       (0x3FFFF0 to 0x3FFFFF), which the reserves take at START, a frame of four tiles, one a
       slice, with 22 entries each, which uses exactly each slice's own four reserves, and a
       frame of one tile with 29 entries, which needs a fifth chunk, cut by a core reset and then
       sent again on the usual pool
     - POOL_EMPTY, ``irq``, POOL_NEXT and the live limit through exhaustion and two extensions;
       on the last 16 indices no other chunk written, POOL_EMPTY set and POOL_NEXT at 0 once
       chunk 0x3FFFFF is granted, and the walk held at the tile that needs a fifth chunk (every
       block beat and 28 of 29 entries written, ``irq`` high, FRAME_DONE clear)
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
frames that draw eight tiles at random from a whole anti-diagonal (each block takes eight tiles at
random from one of the slice's anti-diagonals of at least eight tiles, drawn at random) put four to
six of a block's tiles in one head bank in 34 to 82 of their 128 blocks, and their walks take up to
12 edges. Slice 0's frame reads 94.4%, under the 95% that the run holds it to, so the run fails on
the current RTL and stands in tb/pending. All these figures are of 1,024 tiles a slice, and
section Runs at 768 tiles gives them at 768. The frames of 40 and 160 blocks on slices 0 and 2 are
printed only: 93.3% and 93.4% at 40 blocks, where fill and drain alone take about 4.6%, and 96.7%
and 96.9% at 160.

The frames run's last frame gives every tile a list of its own: blocks 0 to 3 hold one full row a
record and blocks 4 to 7 one full column, so a tile's two entries name its row and its column. Its
walks keep every slice's words waiting for the merge. For the first 1,200 cycles the write channel
is ready on every second edge, so the queue pops from its two banks in turn, one word every two
cycles. Counted at the queue macros' pins while the queue holds words, it then takes 468 pushes
for 452 pops, and only one edge in 919 reads one bank and writes the other. The pop's bank and the
waiting push's bank meet at every pop, so the queue takes one push a pop and does not fill,
although the merge has a word every cycle. In a trial with the ready drawn at random at 50%
instead, the queue took 164 pushes for 100 pops.

Runs at 768 tiles
-----------------

``make bench-768`` checks the 768-tile configuration, in which a slice has three head banks. It
copies ``rtl/`` into ``build/bench_768/rtl`` with ``TILES_PER_SLICE`` set to 768 in
``binner_config.vh``, writes the anti_diagonal case for 768 tiles into ``build/bench_768/cases``
(``python3 model/gen_cases.py --tiles-per-slice 768 --only anti_diagonal``), builds the bench from
that copy and runs ``test=anti_diagonal`` on it. ``tb/run_bench.sh`` takes the copy's folders from
``BENCH_RTL``, ``BENCH_BUILD`` and ``BENCH_CASES``. The pending lists name runs at 1,024 tiles, so
the target sets ``BENCH_PENDING`` empty and fails whenever the run fails or cannot be built or run.

``test=anti_diagonal`` holds every walk to 9 edges at both sizes. The specification puts no more
than three of any eight consecutive tiles of an anti-diagonal in one head bank under either size's
rule (Junglefowl-TE binner, section Head banks). Such a window puts 3, 3 and 2 tiles in the three
banks at 768, and 2, 2, 2 and 2 or 3, 3, 1 and 1 in the four banks at 1,024, and the walker's issue
rule walks each of these in at most 9 edges from whichever bank it starts at. The model's checks
hold both rules to that over every window of the target and every starting bank (``python3
model/check_model.py``, and ``--bank-rules`` for the table). The run names the first longer walk of each frame by its block, its
edges and the frame's count of such walks.

In run tb36b-test (``make test`` from an empty build folder, bench at 2423a83, RTL of 09217ec) the
768-tile build took 113 s and the run 4.4 s, and all of ``make test`` took 4 min 49 s, against
2 min 31 s at 0e9b5cb without the target.

The run's figures are given below as the lowest frame of each slice, with the range of its four
frames in parentheses. Runs tb768-before and tb36b-old768 were made on the RTL of 0e9b5cb, whose
three-bank rule was bank idx mod 3 at address idx / 3, with a scratch copy of the list monitor
that holds that rule's head table (tb36b-old768 on the bench of 2423a83). Runs tb768-after and
tb36b-test were made on 09217ec, which sets bank (ty + 2 (q / 4)) mod 3 at address
16 (ty / 3) + q (Junglefowl-TE binner, section Head banks), with the monitor's table of 7a1c50f.
The 1,024-tile figures are from runs tb36-test and tb36b-test. Each pair gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - slice
     - 768 tiles, old rule
     - 768 tiles, new rule
     - 1,024 tiles
   * - 0
     - 95.1 (95.1 to 95.9)
     - 96.0 (96.0 to 96.2)
     - 96.4 (96.4 to 96.7)
   * - 1
     - 95.2 (95.2 to 96.1)
     - 96.1 (96.1 to 96.3)
     - 98.5 (98.5 in all four)
   * - 2
     - 95.3 (95.3 to 95.7)
     - 96.1 (96.1 to 96.2)
     - 96.4 (96.4 to 96.7)
   * - 3
     - 95.7 (95.7 to 96.4)
     - 96.2 (96.2 to 96.3)
     - 98.5 (98.5 in all four)
   * - walks
     - 8 or 10 edges, 33 to 51 of 128 at 10
     - 8 or 9 edges, 81 to 94 of 128 at 9
     - 8 or 9 edges on slices 0 and 2, 8 on 1 and 3
   * - outcome
     - fails on the walks of all 16 frames (tb36b-old768); passed before the walk check
       (tb768-before)
     - passes
     - passes

Under the old rule four of every eight consecutive tiles of an anti-diagonal shared a bank, and about
a third of the walks took 10 edges. The case file's own draw still read 95.1% at the lowest
(2,153 cycles against at most 2,155 for 95%), so the throughput alone passes that RTL. In ten
further draws of the same generator with seeds 1 to 10, in scratch space (run tb36b-draws, bench
at 2423a83 with the same two monitor tables), the longest frame of each draw took 2,149 to 2,157
cycles under the old rule, and only the two draws that reached 2,157 (94.9%) failed on throughput. The
walk check failed all 16 frames of every draw. Under the new rule every walk took 8 or 9 edges, every
frame at most 2,137 cycles (95.8%), and all ten draws passed.

The twelve runs of the sign-off list were also run once at 768 tiles on the same copies, with all
case files written for 768 (runs tb768-before and tb768-after, not in CI). Ten pass in both. Two
fail in both, and they stay as misses at 768 that ``make test`` does not see, because ``make
bench-768`` runs only ``test=anti_diagonal``:

* ``test=latency`` holds each walk of eight main-diagonal tiles to 8 edges, which is the
  1,024-tile figure (two banks, four tiles in each). At 768 such walks took up to 10 edges under
  the old rule and 9 under the new, and the specification gives 9 as the 768-tile worst case, so
  the expectation is wrong at that size and the run fails there. The bench still expects 8 edges
  at both sizes. Its figure ``tile_count_lowest_pct`` read 96.7 and 97.3.
* ``test=diagonal`` fails at its drawn frames, as at 1,024. Under the old rule its consecutive
  frames read 95.4, 96.2, 95.7 and 94.9% and its drawn frames 93.8, 92.8, 92.5 and 93.5%. Under
  the new rule they read 96.2 to 96.3% and 94.9, 95.0, 94.7 and 94.6%, so
  ``one_slice_drawn_throughput_pct`` is 94.6.
  Run tb36b-diag768 (bench at 2423a83, RTL of 09217ec, ``BENCH_PENDING`` empty) gave the same
  figures and failed on three of the drawn frames, at 2,157, 2,162 and 2,164 cycles against at most
  2,155. Run at 768 with the default lists, tb/pending would count it as a listed miss.

Write port and register runs
============================

Three runs work the write port, the register port and the frame boundaries against the
specification's sections AXI4 write master, Register writes during a frame and Frame end
(Junglefowl-TE interfaces). Like every run, they check each write against the reference model's
frame as it lands and the whole memory image once the frame's last response has gone back.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - stimulus
     - checks
   * - ``test=random``
     - Three frames of random triangles and odd boxes on three sets of bases and pools. The
       fabric takes AW at 70% and W at 60% and answers after 1 to 14 cycles. One record in five
       waits up to four extra cycles, the register host waits at random, and ``prim_data`` and
       ``prim_end`` carry random values on every cycle with ``prim_valid`` at 0. From the first
       frame's head writes on, the fabric steps through the profiles below, then returns to
       70/60%.
     - Every write and list in memory; ERROR_ADDR_LO, ERROR_ADDR_HI and WRITE_ERROR after each
       round of error responses; at least 16 writes on consecutive edges with the fabric
       always ready; captured errors that met a refused channel, an AW refused past W and a W
       refused past AW; at least 64 writes loaded after the limit of 16 freed.
   * - ``test=registers``
     - Reset values, fields, strobes, unmapped offsets, status clears and ``irq``, then five
       frames. The write that clears ENABLE is landed at the start of four of them, and the
       fifth is offered with ENABLE left at 0 by the frame before. Two of the frames answer
       chosen writes with an error.
     - The start or wait of each landed frame, FRAME_ACTIVE, the start once ENABLE is set
       again, the next start held after a clear inside a frame, and the capture of the first
       error and its recapture after a clear.
   * - ``test=frame_end``
     - Six frames back to back: a partial block behind a 48-step record, full blocks with
       walks running, a marker alone, a single record, every tile in both buffers, and a last
       block on eight tiles of one slice. Random payload on the idle link. The marker alone's
       first 2,048 head writes are answered 14 edges after their handshakes and the rest after
       15. The last frame's responses come 17 to 35 cycles after the write, so it ends with 16
       writes owed.
     - ``irq`` on FRAME_DONE never before a frame's last response, BLOCK_COUNT, at least 64
       writes of the last frame loaded after the limit freed, and at least one marker accepted
       behind a record with coverage steps still to go. Frame 1's head table (responses after
       one edge) and each half of the marker alone's take one cycle a write.

A response frees its place at the edge that takes it, so with 16 writes owed the write 16
places later can be presented at that edge (Junglefowl-TE interfaces, section Handshakes).
Responses up to 15 edges after their writes therefore keep the head table at one write a cycle,
and ``test=frame_end`` times 2,048 head writes at each of 14 and 15 edges, from the first write of
each half to its last. The figures are ``write_rate_pct_heads_response_1``, ``_14`` and ``_15``.

Fabric profiles
---------------

A profile sets the readiness of each channel, the share of error responses and the response
delay, and lasts for a number of writes. Readiness is either a percentage drawn each cycle or a
fixed pattern of four edges, and both channels count the same edges, so two patterns refuse at
fixed offsets from each other. With writes waiting, the pattern 1, 0, 1, 1 on W refuses every
other write at its first edge and takes the next one at once, which is the sequence that a
master acting on a registered ready gets wrong. The figure of each profile is its write rate,
writes per 100 cycles over its window, from ``FIGURE write_rate_pct_NAME``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 12 14 8 8

   * - profile (NAME)
     - AW ready
     - W ready
     - errors
     - response after
     - writes
     - rate, %
   * - ``always_ready``
     - always
     - always
     - none
     - 1 to 14
     - 512
     - 99.8
   * - ``w_1011``
     - always
     - 1, 0, 1, 1
     - none
     - 1 to 14
     - 256
     - 75.1
   * - ``aw_1011``
     - 1, 0, 1, 1
     - always
     - none
     - 1 to 14
     - 256
     - 75.1
   * - ``both_1011_together``
     - 1, 0, 1, 1
     - 1, 0, 1, 1
     - none
     - 1 to 14
     - 256
     - 75.1
   * - ``both_1011_apart_1``, ``_2``, ``_3``
     - refusal 1, 2, 3 edges after W's
     - 1, 0, 1, 1
     - none
     - 1 to 14
     - 256 each
     - 74.6, 50.1, 74.6
   * - ``errors_3_ready_100``, ``errors_5_ready_100``
     - always
     - always
     - 3%, 5%
     - 1 to 14
     - 192 each
     - 100.0, 100.0
   * - ``errors_3_ready_70_60``, ``errors_5_ready_70_60``
     - 70%
     - 60%
     - 3%, 5%
     - 1 to 14
     - 192 each
     - 55.7, 51.8
   * - ``errors_3_ready_50_50``, ``errors_5_ready_50_50``
     - 50%
     - 50%
     - 3%, 5%
     - 1 to 14
     - 192 each
     - 38.2, 40.2
   * - ``errors_3_ready_30_30``, ``errors_5_ready_30_30``
     - 30%
     - 30%
     - 3%, 5%
     - 1 to 14
     - 144 each
     - 24.6, 19.8
   * - ``errors_5_aw_0001``
     - 1, 0, 0, 0
     - always
     - 5%
     - 1 to 14
     - 192
     - 25.2
   * - ``errors_5_w_0001``
     - always
     - 1, 0, 0, 0
     - 5%
     - 1 to 14
     - 192
     - 21.7
   * - ``delayed_17_35``
     - always
     - always
     - 3%
     - 17 to 35
     - 1,024
     - 49.4

Error responses come in rounds of 48 writes, SLVERR and DECERR at random. After a round the
fabric stops failing writes, every failed response reaches the master, and the run reads STATUS
and the error capture, which must hold the address and response of the round's first failed
write, or the earlier capture if the round had none. It then clears WRITE_ERROR before the next
round, with no failed response in flight, so that the rule for a clear that meets an error
response never decides the outcome. With the responses delayed 17 to 35 cycles and the fabric
always ready, 16 writes stay owed and each response lets one more write load.

ENABLE at a frame's start
-------------------------

A frame starts at the first ``clk`` edge at which the core is idle, ENABLE is 1 and
``prim_valid`` is 1, and a write whose response is presented before that edge is in force
there. ``test=registers`` holds a frame's first offer in the source while the core is idle,
starts a write of 0 to CONTROL at a ``ctrl_clk`` edge, and releases the offer so that the
offer's first edge Tv falls a chosen number of edges from the edge Tb at which the write's
response is presented. Both edges are then read at the ports. The frame must wait when Tb is
before Tv and start when Tb is at Tv or later, and the run lands Tb - Tv = -2, -1 (ENABLE at 0
in the deciding cycle), 0 (at 0 from the frame's first cycle) and +1, which gives both ``clk``
phases on each side. A frame that waits must start once CONTROL is written to 1. A frame that
starts must take every record to its marker with ENABLE at 0, and the next frame offered must
then wait until ENABLE is set again.

Counts printed
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - figure
     - value
     - meaning
   * - ``writes_in_row_always_ready``
     - 511
     - most edges in a row that each completed a whole write, fabric always ready
   * - ``write_errors_captured``
     - 48
     - rounds whose first failed write was captured, 16 of them one in each owed slot
   * - ``write_errors_captured_in_stall``
     - 12
     - of those, failed responses taken while AW or W was refused
   * - ``write_errors_captured_aw_late``
     - 6
     - of those, failed writes whose AW was taken two or more edges after W
   * - ``write_errors_captured_w_late``
     - 5
     - of those, failed writes whose W was taken two or more edges after AW
   * - ``writes_after_limit``
     - 249
     - writes of ``test=random`` whose address was taken after 16 were owed
   * - ``writes_after_limit_frame_end``
     - 1,002
     - the same in the last frame of ``test=frame_end``
   * - ``markers_behind_steps``
     - 2
     - markers of ``test=frame_end`` accepted before the record ahead of them (48 and 1,024
       steps) can have finished its coverage steps
   * - ``write_rate_pct_heads_response_1``, ``_14``, ``_15``
     - 100.0 each
     - head writes per 100 cycles in frame 1's head table and in each half of the marker
       alone's, with responses 1, 14 and 15 edges after each write

The figures are the same at 0.889 and 0.833 ns, since the runs count cycles. With
``BENCH_SEED=1`` the random draws differ and so do the counts, for example 51 errors captured,
16 of them in a stall, and 262 writes after the limit. The three runs took 1.1, 0.4 and 0.9 s before these
cases and 1.0, 0.6 and 1.1 s with them, on a machine on which all twelve runs take about 10 s.
All twelve runs passed at both periods and with ``BENCH_SEED=1``, the nine other runs printed
the same lines as before, and ``signoff run --only lock,design,bench`` passed. Gate simulation,
coverage and the mutant check were not run for these cases.

Faults caught by these cases
----------------------------

Each new check was seen to fail on a copy of the RTL or the bench with one fault put in by
hand. The copies were not kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - what caught it
   * - the write master holds W on a registered copy of ``m_axi_wready``
     - ``test=random``: with its 70/60% frames at 100%, the ``w_1011`` phase (a head written
       twice). With them, the first frame's records differ in memory.
   * - the master loads a write only every other cycle
     - ``test=random``: one write in a row with the fabric always ready
   * - the error capture taken at every failed response
     - ``test=random``: ERROR_ADDR after a round; ``test=registers``: the first error
   * - the error capture taken from the AW register instead of the owed address
     - ``test=random``: ERROR_ADDR after a round, first at 100% ready; ``test=registers``
   * - only SLVERR sets WRITE_ERROR
     - ``test=random``: WRITE_ERROR reads 0 after a round of DECERR; ``test=registers``
   * - a write loads with 16 owed (limit term without the write loaded last cycle)
     - ``test=random`` and ``test=frame_end``: 17 writes outstanding
   * - a queue word leaves for the W register at the limit although no write loads
     - ``test=random`` and ``test=frame_end``: writes outside the frame, heads missing
   * - the master stops at 12 owed
     - ``test=random`` and ``test=frame_end``: no write after the limit of 16 freed
   * - ENABLE not looked at for a start
     - ``test=registers``: frames start at Tb - Tv = -2 and -1, and after a frame that
       cleared ENABLE
   * - ENABLE taken one edge late at frame start
     - ``test=registers``: the frame starts at Tb - Tv = -1
   * - the state leaves IDLE only with ENABLE still set in the first cycle
     - ``test=registers``: FRAME_ACTIVE reads 0 at Tb - Tv = 0 and the frame is never taken
   * - frame control takes ``link_marker`` without ``link_valid``
     - ``test=random`` with the idle link's random payload (the frames end early). The same
       copy passes all three runs with the idle link held at 0.
   * - bench: the offer released one edge late
     - ``test=registers``: no write landed at +1
   * - bench: ENABLE not set again after a held start
     - ``test=registers``: the frame does not start
   * - bench: error profiles at 100% ready, step counts of 1
     - ``test=random``: no captured error met a refused channel; ``test=frame_end``: no marker
       behind a record with steps to go

Reset runs
==========

Three runs apply the resets: ``test=resets``, ``test=ctrl_reset`` and ``test=axi_reset``. Every
reset in the bench lasts exactly the specification's minimum, 8 cycles of its own clock, and
every reset pin changes 0.1 ns after a clock edge, like the other inputs. What follows a reset is
judged at the ports against Junglefowl-TE interfaces, section Resets, with the status values
taken from the model's status rule (``tests/cases/status.hex``). The cases added in release 2.2
stand in ``tb/reset_cases.svh``.

When a reset cuts a register write, the bench counts the write's handshakes at the pins, as the
binner samples them before each ``ctrl_clk`` edge, and the allowed outcome follows from what the
port took. A write whose address or data was never taken must have no effect. A write whose
response was presented has taken effect, as Junglefowl-TE interfaces, section Transfers, says of
every write. A write that was taken and cut before its response may have done either.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - run
     - phase
     - what is checked
   * - ``test=resets``
     - core reset alone in mid-traffic
     - The registers and ENABLE are kept, STATUS reads 0x200 and POOL_NEXT 0 during head
       initialisation, and the next frame, offered in the first cycle after release, reuses the
       tiles of the cut frame with lists that start empty.
   * -
     - control reset alone in mid-traffic
     - CONTROL is read in the first cycle after release, the configuration and IRQ_ENABLE read
       their reset values, the live limit is kept, the frame ends with FRAME_DONE and INIT_DONE
       kept, and the next frame waits for ENABLE.
   * -
     - both resets together in mid-traffic
     - A frame follows on freshly loaded registers.
   * -
     - control reset over a POOL_EXTEND write
     - The pin falls 0 to 5 ``ctrl_clk`` cycles after the write is queued, in mid-frame, and the
       live limit reads the old or the new value.
   * -
     - core reset over a STATUS read
     - The pin falls 0 to 5 ``clk`` edges after the read is queued. The read is answered and
       shows no bit outside those of head initialisation and of a running frame.
   * -
     - INIT_DONE through each reset
     - A core reset and a control reset alone in mid-traffic, each with a STATUS read (and a clear
       of INIT_DONE or an IRQ_ENABLE write) in the first cycle after release. INIT_DONE's set is
       timed from the release in both phases of ``ctrl_clk``, STATUS reads step over the end of
       head initialisation, and clears of INIT_DONE step over its set from 6 edges before to 5
       after, each judged by the model's meeting rule and by ``irq``'s edges.
   * -
     - both resets apart (release 2.2)
     - Each order, 1 to 10 ``ctrl_clk`` cycles between the two falls, from mid-traffic, with the
       checks given below.
   * -
     - core reset over a waiting walk
     - A frame whose walk waits for a chunk is cut, and the same frame sent again must write no
       head while its walk waits, then end normally once the pool is extended (below).
   * - ``test=ctrl_reset``
     - control reset around a frame boundary
     - The pin falls at one of ten successive ``ctrl_clk`` edges around the end of a frame,
       while the next frame is offered. FRAME_DONE is kept, and no frame starts once the reset
       has cleared ENABLE.
   * -
     - control reset across a clear of INIT_DONE (release 2.2)
     - 43 cuts of a write of 1 to STATUS[3], with the checks given below, then a frame.
   * - ``test=axi_reset``
     - ``rst_n`` in an AXI4 handshake
     - The pin falls in each of 6 cycles of an address handshake and of a data handshake held
       back by the fabric, and once with 16 responses owed. No response is owed after the reset.
       Then resets of 8, 14 and 20 cycles over a write held on both channels and of 20 over one
       held on AW alone and on W alone, which must fall with the held valids high.
   * -
     - ``ctrl_rst_n`` with a read or a write owed
     - The access is abandoned, and the first access after release reads the reset value or
       writes its register. Then the pin falls between two ``ctrl_clk`` edges over a response
       held by BREADY at 0 and over read data held by RREADY at 0, for 12 cycles each, which
       must fall with the held valid high, and POOL_BASE then reads 0.
   * -
     - resets across the crossings (release 2.2)
     - ``rst_n`` across a clear of INIT_DONE and across a POOL_EXTEND write, and ``ctrl_rst_n``
       across POOL_EXTEND writes in mid-frame, each at every ``clk`` edge, then a frame.

Control reset across a clear of INIT_DONE
-----------------------------------------

With INIT_DONE set, IRQ_ENABLE[3] set and ``irq`` high, a write of 1 to STATUS[3] starts on a
``ctrl_clk`` edge with a STATUS read beside it. ``ctrl_rst_n`` falls at one ``clk`` edge from one
before the write is presented to one after its response is taken (9 cuts). The sweep is repeated
with the address presented three cycles ahead of the data and the other way round (15 cuts each),
so that the reset also meets a write of which one half has been taken. The port drops BVALID as
the pin falls and the host takes a response at the edge that shows it, so a fourth sweep holds
BREADY low for two cycles after the write is taken, with the pin falling at offsets 7 to 10.

In the first ``ctrl_clk`` cycle after release the bench reads IRQ_ENABLE and writes POOL_BASE.
IRQ_ENABLE must read 0, POOL_BASE must take the written value (an address left from the cut write
would send the data elsewhere), and ``irq`` must be low. STATUS must then read 0x008 or 0x000 by
the rule above, and the STATUS read beside the write, if it was answered, one of the two. The
bench then follows the recovery of Control reset: it reads STATUS, sets IRQ_ENABLE[3] again, which
must raise ``irq`` at once while INIT_DONE is set, and clears INIT_DONE, which must lower it. A
core reset sets INIT_DONE again for the next cut, and ``irq`` must be low as that reset ends and
rise at the end of head initialisation, with STATUS at 0x008.

The run prints how many cuts found the write not taken, half taken, taken and cut before its
response, cut after its response, and complete, and it fails if any class is empty. At 0.889 ns
they are 9, 12, 13, 2 and 7. A write taken less than a cycle before the pin falls loses its
response with the gated BVALID, and only the held BREADY leaves a presented response to be cut.

Both resets apart
-----------------

The long frame of the case runs, and after a number of writes drawn between 20 and 320 (so
``BENCH_SEED`` and the gate runs' random starts move the cut) both resets are applied, the second
one falling 1 to 10 ``ctrl_clk`` cycles after the first, in each order. ``rst_n`` lasts four
``ctrl_clk`` cycles, so with ``rst_n`` first the two overlap for gaps of 1 to 3, meet at 4 and
stand apart from 5. With ``ctrl_rst_n`` first they overlap up to 7 and stand apart from 8. The
core reset falls on a ``ctrl_clk`` edge for even gaps with ``rst_n`` first and odd gaps with
``ctrl_rst_n`` first, and one ``clk`` edge later otherwise, so at a gap of 8 with ``ctrl_rst_n``
first it falls half a ``ctrl_clk`` cycle after the control reset ends.

In the first ``ctrl_clk`` cycle after the control reset ends the bench writes POOL_BASE. It reads
STATUS in the first cycle after the core reset ends, unless the control reset is then still to
come or under way, and in the first cycle after the control reset when that one ends last. Each
read must give 0x200, and a read that a later control reset cuts is allowed. Software's sequence
after both resets follows. IRQ_ENABLE and CONTROL read 0 and STATUS 0x200, IRQ_ENABLE[3]
is set, ``irq`` must rise at the end of head initialisation with STATUS at 0x008, POOL_BASE must
hold its first-cycle value, and clearing INIT_DONE must lower ``irq``. The next frame has been
offered since the first cycle after the core reset; ``prim_ready`` must stay 0 until software has
loaded the registers and set ENABLE, and the frame must start then. For the largest gap of each
order that frame (the short frame on the long frame's first tiles) runs to its end and its lists
are checked. Otherwise the next case cuts it in mid-traffic, so every case after the first starts
from a frame that began after the previous resets.

Resets across the crossings
---------------------------

``test=axi_reset`` sweeps three more crossings, each with the pin falling at ``clk`` edges 0 to 8
(0 to 10 for the last) counted from two before the write is presented.

* ``rst_n`` over a write of 1 to STATUS[3] with a STATUS read beside it. The register port must
  answer both, the read must give 0x008, 0x000 or 0x200 and nothing between, a STATUS read
  queued at the release must give 0x200, and ``irq`` must be low as the reset ends and rise again
  with INIT_DONE at the end of head initialisation, which the cut clear must not remove.
* ``rst_n`` over a POOL_EXTEND write in mid-traffic with a STATUS read beside it. The port must
  answer both, the read must give the running frame's status or 0x200, the live limit must read 0
  after release, and each next frame must start with the live limit at POOL_LIMIT.
* ``ctrl_rst_n`` over POOL_EXTEND writes in one frame. The live limit read in the first cycle
  after release is judged by the rule above, and the frame then ends with its lists checked.

The STATUS reads and the POOL_EXTEND cuts must each see both outcomes (old and reset value, old
and new limit), so that a change of timing cannot leave a sweep that no longer meets its
transfer.

Core reset over a waiting walk
------------------------------

A core reset clears the top's record of the walks that it cuts (Junglefowl-TE binner, section
Blocks and tags). That record does not show at the ports, so the case makes a walk wait for as
long as the bench chooses. Its frame is one block of five one-tile records, all in slice 0, on a
pool of 16 chunks, which the four slices take as reserves at START. Slice 0 starts four lists from
its own reserves, and its walk then waits at the fifth tile, with POOL_EMPTY set, until the pool is
extended (Junglefowl-TE interfaces, section Pool exhaustion and extension).

The run applies a core reset while idle, sends the frame and cuts it with a second core reset once
the block beats and four entries have been written and STATUS shows POOL_EMPTY with the frame
active. It then sends the same frame again. Each of the two blocks is the first after a core
reset, so both take the same tag, and a record of the cut walk that survived the reset would act
on the second block. In the second
frame slices 1 to 3 have nothing to walk, but the flush waits until every tag is free
(Junglefowl-TE interfaces, section Frame end), so 250 cycles into the wait the frame must still
have written only the block beats and four entries. The bench then extends the pool by 16 chunks
and clears POOL_EMPTY, and the frame must end within 6,000 cycles with its lists, head table and
FRAME_DONE checked.

On a copy of the RTL whose core reset left the walk-pending flags set (run tb40-mut, the copy not
kept), ``test=resets`` failed at the second frame's first check, at 0.889 and 0.833 ns and with
``BENCH_SEED=1``. The copy passed every other run at 0.889 ns. The first failure reads::

    first frame after a core reset that cut a walk: 61 writes while slice 0 waits for a fifth chunk, expected 7 (the block beats and four entries, no head)

The flag left set reports the cut walk as ended once the slices leave reset, so the second block's
tag counts as walked before the block exists. The block is freed as soon as its beats and words
have gone, and FLUSH goes out while slice 0 still waits. Slices 1 to 3 write their heads, while
slice 0 drops its reserves and requests at FLUSH, so its walk never gets the fifth chunk and the
frame never ends (3,079 of 4,104 writes after 6,000 cycles). A walk that only runs long is a weaker
case. In a trial on the same copy (run tb40-trial), frames sent on the usual pool after the same
cut showed both outcomes. A block on 16 tiles of one head bank of slice 0 passed, because its
eight beats and its queued words kept the tag taken until the walk had ended. A block of four
records on four tiles of one bank was freed during its walk and hung as above.

The phase adds about 5,200 cycles to ``test=resets``, most of them the second frame's head table.
In run tb40-test ``test=resets`` took 3.5 s with the bench of a1b840f and 3.8 s with the case, the
shortest of five runs each on a shared machine.

Release monitor
---------------

A monitor in every run holds ``prim_ready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` at 0 before each of the first four ``clk`` edges after ``rst_n`` is released,
and the ``s_axil_`` readies and valids and ``irq`` at 0 before the first four ``ctrl_clk`` edges
after ``ctrl_rst_n`` is released. Each synchronizer keeps its domain in reset at the three edges
after the release (Junglefowl-TE binner, section Resets), and these outputs are registers, so
none of them can rise before the fourth edge has passed. While each domain is in reset, the
source model holds ``prim_ready`` at 0 from the fifth edge, the fabric ``m_axi_bready`` and the
host the ``s_axil_`` readies and ``irq``, and the valids are held by the monitor below.

Valids in reset
---------------

A reset may be asserted at any time, and AXI wants a master's AWVALID and WVALID and a slave's
BVALID and RVALID low during it (AMBA AXI and ACE Protocol Specification, section A3.1.2 Reset).
A monitor in every run therefore holds ``m_axi_awvalid`` and ``m_axi_wvalid`` at 0 at every
``clk`` edge at which ``rst_n`` is low, and ``s_axil_bvalid`` and ``s_axil_rvalid`` at every
``ctrl_clk`` edge at which ``ctrl_rst_n`` is low, from the first one. It samples before each edge,
as the release monitor does, and judges each reset once as it ends, with the number of edges at
which a valid was high. It also counts the resets that fell with each valid high, which the
directed cases of ``test=axi_reset`` need to show their reach. The fabric's and host's own reset
checks keep the rule of the fifth edge for the readies, ``m_axi_bready`` and ``irq`` only.

The power-up reset is judged too, but for its first ``clk`` edge, which comes before the first
sample. Until the reset acts, the valids there hold the simulation's start values: zeros in
``tb/run_bench.sh`` without a seed, and unknown values in a four-state run of the simulator, where
a port whose valids are not gated by the pin fails at power-up.

Faults seen caught
------------------

Each new check was seen to fail on a copy of the RTL (or of the bench, for the sweeps' reach)
with one fault put in by hand outside the repository; the copies were not kept. Where earlier
phases stopped a run first, the copy ran the new phases alone.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - caught by
   * - the clear level of STATUS[3] resets to 1, so a control reset clears INIT_DONE
     - ``test=ctrl_reset``, INIT_DONE cleared by a write never taken
   * - the ``ctrl_rst_n`` synchronizer one flop short
     - release monitor, ``s_axil_`` outputs before the fourth edge (and the host's own check)
   * - the ``rst_n`` synchronizer one flop short
     - release monitor, core outputs before the fourth edge
   * - ``s_axil_awready`` and ``s_axil_wready`` high in control reset
     - release monitor; ``test=ctrl_reset``, the write in the first cycle after release lost
   * - ``s_axil_rvalid`` kept through a control reset
     - release monitor (and the host's own checks)
   * - the control domain held in reset for 1,023 cycles after release
     - ``test=ctrl_reset``, the first accesses after release unanswered
   * - the register block also reset by ``rst_n``
     - ``test=axi_reset``, the port unanswered during a core reset; ``test=resets``, the first
       accesses after the control reset cut and POOL_BASE unwritten; every ``irq`` wait
   * - ``rst_n`` also asserted by ``ctrl_rst_n``
     - ``test=ctrl_reset``, STATUS 0x200 after a control reset; ``test=axi_reset``, the live
       limit changed by a write never taken
   * - the clear level of STATUS delayed three ``ctrl_clk`` cycles behind the response
     - ``test=ctrl_reset``, response presented with INIT_DONE still set; ``test=resets``,
       ``irq`` high after the clear
   * - the POOL_EXTEND level delayed three cycles behind the response
     - ``test=axi_reset``, response presented with the live limit unchanged
   * - a write acts on its address alone, with the data register's old value
     - ``test=ctrl_reset``, INIT_DONE cleared by a write whose data was never taken
   * - the register block takes an address or data only with both valid
     - ``test=ctrl_reset``, no cut found half the write taken
   * - IRQ_ENABLE not cleared by a control reset
     - ``test=ctrl_reset``, first IRQ_ENABLE read and ``irq`` after release; ``test=resets``,
       IRQ_ENABLE after the resets apart
   * - writes to IRQ_ENABLE[3] ignored
     - ``test=ctrl_reset``, IRQ_ENABLE[3] set again with INIT_DONE set leaves ``irq`` low
   * - the configuration and ENABLE not cleared by a control reset
     - ``test=resets``, ENABLE after the resets apart, ``prim_ready`` high before software set
       ENABLE
   * - a frame starts only while INIT_DONE is set
     - ``test=resets``, the frame after the resets apart never starts
   * - INIT_DONE never set
     - every ``irq`` wait after head initialisation, and ``irq`` low with INIT_DONE's enable set
   * - INIT_DONE not cleared by a core reset
     - STATUS 0x208 on the first reads after each reset and beside the cut clears and
       extensions; ``irq`` still high as a core reset ends
   * - a clear of INIT_DONE ignored
     - the recovery's clear in ``test=ctrl_reset``, the clear after the resets apart
   * - STATUS reads INIT_BUSY set while IRQ_ENABLE[3] is set
     - STATUS reads beside the clears in ``test=ctrl_reset`` and ``test=axi_reset``, which also
       no longer see the old value
   * - FRAME_ACTIVE reads 0
     - ``test=resets``, no frame running before the resets apart
   * - the live limit not cleared by a core reset
     - ``test=axi_reset``, live limit after the core reset
   * - the live limit not copied at frame start
     - ``test=axi_reset``, live limit in the frame against POOL_LIMIT
   * - a control reset sends an extension to the highest chunk
     - ``test=axi_reset``, the live limit after a write never taken and after a presented
       response, and the sweep's two outcomes
   * - the sweeps of ``test=axi_reset`` and ``test=ctrl_reset`` cut short (bench copy)
     - the reach checks of each sweep
   * - the directed resets falling before a write is presented, or the host taking the held
       responses (bench copies)
     - the reach counts of the directed resets in ``test=axi_reset``
   * - the allocator's next index wrapping from 0x3FFFFF to 0, so that chunk 0 and then 1, 2 and
       so on are granted (release 2.2 RTL)
     - ``test=pool``: STATUS 0x008 (no POOL_EMPTY) and POOL_NEXT 0x10 after the frame whose
       reserves are all used; in the frame that needs a fifth chunk, chunk 0 written outside
       the pool, the walk not held (649 writes 400 cycles after the marker), POOL_NEXT 5 and
       ``irq`` low
   * - the core reset leaves the top's walk-pending flags set
     - ``test=resets``, core reset over a waiting walk: heads written while slice 0 waits for its
       fifth chunk, then the frame never ends (run tb40-mut)
   * - a response freeing its place two edges after its handshake (release 2.2 RTL)
     - ``test=frame_end``: 2,176 cycles for the 2,048 head writes answered after 14 edges
       (94.1%) and 2,303 for those after 15 (88.9%)
   * - the valid outputs reset only through the synchronizers (release 2.2 RTL)
     - valids in reset: ``m_axi_awvalid`` or ``m_axi_wvalid`` high at 4 of the 8 ``clk``
       edges of each core reset that cuts a write (``test=resets``, ``test=axi_reset``,
       ``test=pool``), ``s_axil_bvalid`` or ``s_axil_rvalid`` at 3 or 4 of the 8 ``ctrl_clk``
       edges of each control reset that cuts a response (``test=resets``, ``test=axi_reset``,
       ``test=ctrl_reset``), and in a four-state run of the simulator also at power-up;
       with that monitor silenced (bench copy), the sweep over a clear of INIT_DONE finds no
       cut between the handshakes and the response

Three checks were not seen to fail on their own. The POOL_EXTEND read after each cut in
``test=axi_reset`` and the port's answer in its core resets over POOL_EXTEND writes repeat checks
that failed in the other phases, because every copy that silences the port fails the earlier
phases first. A write taken and cut before its response may have done either, so its cuts are
held only to the two values that every cut must read.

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
     - A flush or a head initialisation writes each of its slice's bank addresses (1,024, or 768
       at 768 tiles) once, and no walk writes a valid head in any slice while one runs.
     - buffer turn 1 (FLUSH during a walk), head-bank rule 3
   * - head pins, reads
     - A slice reads at most one head bank at each edge, since the walk or the flush issues
       one tile a cycle.
     - none (a mutant survivor)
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
early. The fabric model also refuses a chunk started twice in one frame at the port. A
walk-pending flag that a core reset leaves set is seen by a run instead, ``test=resets`` in its
core reset over a waiting walk (section Reset runs).

Each rule was seen to fire on a copy of the RTL with a fault put in by hand, in scratch space and
not kept. The last two rows are the RTL's own three-bank rule before 09217ec, which the second
shows to the walk check of ``test=anti_diagonal`` rather than to a monitor:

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
   * - slice at 768 tiles: head bank idx mod 3 at address idx / 3 (rtl/ of 0e9b5cb)
     - ``test=anti_diagonal`` at 768 tiles with the list monitor's table of the new rule (run
       tb768-cross, bench at 7a1c50f): head of tile 5 comes from the flush of u_slice1 bank 1
       address 0, the tile's head lies at u_slice1 bank 0 address 1, at the first flush. The
       run's throughput did not fail it (run tb768-before, section Runs at 768 tiles).
   * - the same RTL, with the list monitor's head table of that rule (bench copy)
     - ``test=anti_diagonal`` at 768 tiles (run tb36b-old768, bench at 2423a83), the walk check in
       all 16 frames, first ``walks at 768 tiles a slice, slice 0, frame 0 (case frame 0): block 0
       walks in 10 edges (mask reads at edges 303 to 312), at most 9 allowed; 44 of 128 blocks take
       more than 9, up to 10``. No frame failed on throughput (lowest 95.1%, 2,153 cycles).

Reset rules and the runs that cover them
========================================

The rules come from the requirements and from Junglefowl-TE interfaces, section Resets, and
Junglefowl-TE binner, section Resets. Phases are named as in the table of reset runs above.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - rule
     - runs and phases
   * - A core reset alone, in mid-traffic, abandons the frame and its transfers, keeps the
       control registers and ENABLE, and the next frame's lists start empty.
     - ``test=resets``: core reset alone in mid-traffic, INIT_DONE through each reset, core reset
       over a waiting walk. ``test=axi_reset``: ``rst_n`` in an AXI4 handshake and with 16
       responses owed, ``rst_n`` over a POOL_EXTEND write.
   * - A control reset alone, in mid-traffic, clears the registers, ENABLE and ``irq``; the
       frame ends normally, the status bits survive, and no frame starts until ENABLE is set.
     - ``test=resets``: control reset alone in mid-traffic, INIT_DONE through each reset.
       ``test=ctrl_reset``: control reset around a frame boundary. ``test=axi_reset``:
       ``ctrl_rst_n`` over POOL_EXTEND writes in mid-frame.
   * - No port accepts a transfer while the logic behind it is in reset, and a transfer in
       flight is abandoned on both sides.
     - The fabric, host and source models in every run, and the release monitor.
       ``test=axi_reset``: both ports' transfers cut with responses owed. ``test=ctrl_reset``:
       control reset across a clear of INIT_DONE, judged by the handshakes.
   * - The AXI valid outputs of each port are 0 at every edge at which its reset pin is low.
     - The monitor of valids in reset, every run. ``test=axi_reset``: core resets over writes
       held on AW, on W and on both, and control resets over a held BVALID and RVALID.
   * - An access in the first cycle after the core reset ends.
     - ``test=resets``: a frame offered and STATUS read after a core reset alone, a STATUS read
       and a clear of INIT_DONE in INIT_DONE through each reset, a STATUS read and a frame
       offered in both resets apart. ``test=axi_reset``: a STATUS or POOL_EXTEND read queued at
       the release of each core reset across the crossings.
   * - An access in the first ``ctrl_clk`` cycle after the control reset ends.
     - ``test=resets``: CONTROL, STATUS and IRQ_ENABLE accesses after a control reset alone, a
       POOL_BASE write (and a STATUS read when the control reset ends last) in both resets
       apart. ``test=ctrl_reset``: an
       IRQ_ENABLE read and a POOL_BASE write after each cut. ``test=axi_reset``: the read and
       write after each cut access, the POOL_EXTEND read after each cut extension.
   * - Each reset at its minimum length, alone.
     - Every reset in the bench lasts 8 cycles of its clock. ``rst_n`` alone in ``test=resets``,
       ``test=ctrl_reset`` (to set INIT_DONE) and ``test=axi_reset``; ``ctrl_rst_n`` alone in all
       three.
   * - Both resets at their minimum length, together.
     - The start of every run, and ``test=resets``: both resets together in mid-traffic.
   * - Both resets at their minimum length, apart, in either order.
     - ``test=resets``: both resets apart, 1 to 10 ``ctrl_clk`` cycles in each order, overlapping,
       meeting and standing apart.
   * - The resets from a random start state.
     - The start of every run from random flop and macro contents, and the cases above from
       mid-traffic, as described below.
   * - A reset in each cycle of a STATUS clear toward the core.
     - ``ctrl_rst_n``: ``test=ctrl_reset``, control reset across a clear of INIT_DONE, at every
       ``clk`` edge. ``rst_n``: ``test=axi_reset``, ``rst_n`` over a clear of INIT_DONE, at every
       ``clk`` edge.
   * - A reset in each cycle of a POOL_EXTEND level toward the core.
     - ``ctrl_rst_n``: ``test=axi_reset`` at every ``clk`` edge from before the write is
       presented, and ``test=resets`` at 6 ``ctrl_clk`` cycles from the write's start. ``rst_n``:
       ``test=axi_reset`` at every ``clk`` edge.
   * - A reset in each cycle of the configuration and ENABLE reaching the core at a frame's
       start.
     - ``ctrl_rst_n``: ``test=ctrl_reset``, control reset around a frame boundary. ``rst_n``:
       not swept edge by edge (see below).
   * - A reset in each cycle of status reaching the control domain (STATUS reads and ``irq``).
     - ``rst_n``: ``test=resets``, core reset over a STATUS read and INIT_DONE through each reset
       (reads and clears stepped over the end of head initialisation, with ``irq``'s edges), and
       ``test=axi_reset``, STATUS reads beside the cut clear and extension at every ``clk`` edge.
       ``ctrl_rst_n``: ``test=ctrl_reset``, the STATUS read beside each cut clear, and
       ``test=axi_reset``, a read with its data owed.

A random start state is given to every run by the simulation rather than by the bench. Each run
begins with both resets together at their minimum length from whatever its flops and SRAM models
hold. The sign-off command's gate simulation repeats every run on the synthesized and final
netlists from three random starts and from all ones, and ``tb/run_bench.sh`` with
``BENCH_SEED=N`` starts every register, memory and bench variable of the RTL from random values.
Without a seed the script starts the RTL from zeros. The bench judges no output before a reset has
acted. The minimum-length cases alone, together and apart do not start from the power-up state:
each starts in a frame of the case's random records, and the cut points of both resets apart and
of the core resets over a POOL_EXTEND write are drawn with ``$urandom``, which the seed and the
gate runs' random starts move.

Two things are not covered. Every pin changes 0.1 ns after a clock edge and the simulation has no
metastability, so the synchronizers' first stage never resolves late, and the fourth edge that the
specification allows when a release meets an edge is not seen. A core reset is not stepped edge by
edge over a frame's start. The configuration levels do not change with a core reset and the core
takes them again at the next start, so the frame after each core reset in mid-traffic covers that
case, but a reset exactly at the start edge is only met by chance.

Figures
=======

Each figure is printed as ``FIGURE name value`` by the run named. The limits of the sign-off
configurations judge ``throughput_pct`` and ``mask_latency_cycles``, and the bench itself fails a
run whose figure misses the goal below, judging the 95% goals on the cycles of each frame (section
Traffic and throughput runs). The figures count cycles, so they are the same at 0.889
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
     - at least 95; 94.4 at 1,024 tiles a slice, listed in tb/pending (94.6 at 768, run
       tb36b-diag768)
   * - ``anti_diagonal_lowest_pct_sliceN``
     - ``anti_diagonal``
     - the lowest of slice N's four frames of 128 blocks on eight consecutive tiles of an
       anti-diagonal
     - at least 95; 96.4, 98.5, 96.4 and 98.5 (96.0 to 96.2 at 768), run tb36b-test
   * - ``anti_diagonal_lowest_pct``
     - ``anti_diagonal``
     - the lowest of its 16 frames
     - none; 96.4 (96.0 at 768), run tb36b-test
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

Mutant survivors
================

The sign-off command's mutant check was run on this bench for the binner and for the slice, with
the release's draw and with seeds 2 and 3. The check needs every run to pass, and
``test=diagonal`` fails on its drawn-block frames (section Traffic and throughput runs), so it ran
on a copy whose only change is that bar, set to 94%. Each survivor was judged from the RTL: it is shown
when a port or a macro pin differs in some cycle and the specification fixes the value there.
Three are caught now by checks added for them, each seen to fail on a copy of the RTL with the
mutant put in by hand and to pass on the RTL:

* The list monitor allows at most one head read a slice at each edge, because the walker issues
  at most one tile a cycle and reads only that tile's bank (Junglefowl-TE binner, section
  Lists and the walk). A bank enabled without an issue reads beside the issued one.
* ``test=random`` ends its fabric profiles with 16 error rounds, each failing one write and each
  placed one write further along the master's ring of 16 owed addresses, and reads ERROR_ADDR
  after each (Junglefowl-TE interfaces, section AXI4 write master). The random error rounds
  before it leave some slots with no captured error in most draws. ``write_errors_captured``
  counts these rounds as well.

The others stay, for the reasons in the table. Where a reason says that a test could show the
mutant, no such test was written yet.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - mutant
     - draw
     - test that catches it, or reason
   * - a head bank's chip enable stuck at 1 (``head_ce``, bank 3)
     - binner, seed 3 (slice 3); slice, release draw
     - list monitor, one head read a slice at each edge: ``workload`` and ``latency`` fail on the
       copy (slice 3 reads two banks at edge 298)
   * - bank 3's read enable raised on every issue (``issue_bank == bank`` stuck at 1)
     - slice, seed 3
     - the same rule: ``workload`` fails on the copy in all four slices
   * - owed-address slot 6 loaded while no write is loaded (``loaded`` inverted in its enable)
     - binner, seed 2
     - ``test=random``, owed-slot rounds: round 6 reads the address of the write before the
       failed one, also from the sign-off's all-ones start, where the random rounds pass
   * - ``u_slice0.busy`` stuck at 0
     - binner, release draw
     - The four slices leave reset and start their flush on the same edge and write the same
       number of heads, and the frame ends only after eight quiet cycles, so slice 0's busy
       never decides an edge.
   * - ``head[25]`` stuck at 1 in the previous-chunk field of a new-chunk word
     - binner, seed 2
     - A head whose valid bit is clear is all zero, because initialisation and the flush write
       zeros and every write-back sets the bit, so the mask changes no bit.
   * - the control clock mux's ``select_n`` stuck at 1
     - binner, seed 2
     - This changes the control domain's clock only in test mode. The bench holds ``test_mode``
       and ``scan_en`` at 0, as the sign-off holds inserted scan inputs, and the scan chains are
       stitched in the layout, so the ports give no outcome in test mode to compare.
   * - the control clock mux's select inverted at pin A2
     - binner, seed 3
     - The control domain then runs on ``clk`` OR ``ctrl_clk``. With ``ctrl_clk`` in phase with
       every second rising edge of ``clk``, as the interface requires, that clock rises exactly
       where ``ctrl_clk`` rises and only stays high longer, which no flop sees without delays.
       A trial with ``ctrl_clk`` toggled on falling edges of ``clk`` fails on the RTL too.
   * - ``read_issued`` stuck at 0 in the entry queue's bypass
     - binner, seed 2
     - A word pushed in the cycle after the last stored word's read then bypasses the banks and
       leaves ahead of that word. Every queue word carries its own address, so memory is the
       same, and the specification sets no order among list writes.
   * - ``!link_valid | link_take`` stuck at 0 in the link's room term
     - binner, seed 3
     - ``prim_ready`` then stays 0 while the link register is empty and the stage behind it
       holds, which the interface counts as a stalled front end, so 0 is allowed there. The
       records and their order are unchanged.
   * - bit 5 of ``ty_max - ty_min`` stuck at 1 in the box's slice span
     - binner, seed 3
     - Every record is taken to reach all four slices, so it waits for its buffer in all of
       them. Only the cycle of acceptance changes. A frame whose blocks alternate between a
       slice with long walks and another could show it as lost throughput.
   * - ``walk_buffer`` stuck at 0 in ``buffer_busy``
     - slice, release draw
     - Buffer 0's ended state is also held during walks of buffer 1, which delays a tag's
       release. The specification gives that state no bound, and the throughput figures hold.
   * - ``pipeline_empty``'s stage-2 term stuck at 1
     - slice, release draw
     - A walk can only end with stage 2 empty, so the term matters only for a flush tile in
       stage 2 when a close arrives, and FLUSH comes only after every walk has ended.
   * - the reserve's expected count, bit 0 stuck at 0
     - slice, release draw
     - The count of held and requested chunks is 4 whenever a walk can issue, so the odd
       values that the mutant misreads never meet an issue.
   * - ``flush_pending``, ``flush_active`` or all of ``flush_busy`` stuck at 0
     - slice, release draw and seed 3
     - The slice's busy is then held by the flush's words in its output buffer, which follow
       one a cycle, and falls only for the few cycles between FLUSH and the first of them,
       fewer than the eight quiet cycles that the top waits.
   * - ``output_walk`` stuck at 0
     - slice, seed 2
     - The slice frees a buffer and its tag while the walk's last word still waits in its
       output register. Showing it needs the merge to hold that word past the walk's end while
       the top reuses the tag at once. Not yet decided whether a port can show it.
   * - a finder's ``~found`` term lost (bank 1 or 2)
     - slice, seeds 2 and 3
     - The finder loads its candidate in the walk's start cycle, so an empty register with a
       bit still set occurs only then, while ``walk_active`` is 0 and holds off the walk's end.
       The next block's updates reach the buffer only after the walk is done.
   * - ``stage1_valid`` stuck at 1 in ``words_in_flight``
     - slice, seed 2
     - One place of the word buffer goes unused, which slows a walk only while the merge keeps
       the buffer full. The words and their order are unchanged.
   * - ``~init_active`` stuck at 1 in ``idle``
     - slice, seed 2
     - No close and no FLUSH reaches a slice during head initialisation, since ``prim_ready``
       is 0 until it ends, so ``idle`` never meets ``init_active``.
   * - ``retry`` stuck at 1 in retry slot 2's enable
     - slice, seed 2
     - Slot 2 is then rewritten while it is the next free slot, which holds no waiting tile
       unless all four are full. At most three tiles retry before the starved rule stops
       issues (stage 2, stage 1 and the tile issued in that cycle), so the ring never fills.
   * - ``last_bank``'s reset value 2 instead of 0
     - slice, seed 2
     - The first walk after a reset starts its bank rotation at bank 2. The mask pins show the
       order, but the plan leaves the first bank open, and the bench accepts any chunk order,
       as the interface does.
   * - bit 1 of ``last_bank`` inverted when it takes the choice
     - slice, seed 3
     - After each issue the rotation starts at the opposite bank, so the bank issued last does
       not go again first. The plan fixes that order and the mask pins show it, but a check
       must rebuild each bank's eligibility (finder register and write-back block) from the
       pins. A first rule that took a bank's later reads in the walk as its candidates failed
       on the RTL in ``workload``, ``latency`` and ``pool``, so the candidates are not seen that
       simply. Every run passes on the mutant, walk lengths included.
   * - ``port_cmd_buffer`` inverted in ``port_close_buffer``
     - slice, seed 3
     - At a close of buffer 0 the slice shows that buffer free one cycle longer, and at a close
       of buffer 1 it shows buffer 0 busy for a cycle. The top's next block uses the other
       buffer, so the early free is never used, and the busy cycle only delays.
   * - the walker's reset held on for ``starved``
     - slice, seed 3
     - After a retry the walk goes on issuing against chunks still on their way, so more tiles
       retry and are read again. Memory is the same and only cycles are lost while the pool
       starves, which no bar holds.
   * - ``walk_in_stages`` stuck at 0
     - slice, seed 2
     - The check proved in one run that it changes no output, and in another, which ran beside
       other jobs, left the proof undecided and counted it a survivor.
