=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working
concrete cases through it and recomputing its budgets. Each finding below is a fault that was
shown with a failing case. The plan was then fixed, and the fix now stands in Junglefowl-TE binner
and Junglefowl-TE interfaces. Bench runs are named by their plusargs (``test=pile``), and the
other checks are runs of the flow and of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Blocks of 16 one-tile records on 8 tiles should take 16 cycles each. Staging reads get
       every other cycle, so an eight-beat burst holds W for about 16 cycles, no queue word can
       enter it, and a block takes 24 write cycles (67%).
     - high
     - Block data goes out as eight single-beat writes, each issued as its staging read lands,
       and queue words take the cycles between.
     - ``test=workload`` with blocks of 4, 8, 16 and 64 touched tiles, ``throughput_pct`` at
       least 95
   * - 2
     - 16 small records at tiles (t, 15 - t) all land in slice 3, and with banks by index range
       in one head bank. Two cycles a tile for the head and one reserve chunk with a four-cycle
       refill give one tile every four cycles at frame start (39%).
     - high
     - Head bank (ty + ty / 4 + q) mod 4 (second review case 6), one next-tile finder a bank so
       that the walk alternates banks, and four reserve chunks a slice.
     - ``test=diagonal``, anti-diagonal and main-diagonal blocks at frame start and in mid-frame
   * - 3
     - A tile touched by 300 blocks in a frame shows an 8-bit entry count of 44.
     - high
     - The count is dropped. The head holds valid, fill and chunk, and a list ends at the null
       link.
     - ``test=pile``, 300 blocks on one tile, lists compared with the reference model
   * - 4
     - A frame that needs one chunk more than its pool stops its walk, the buffer is never freed
       and ``prim_ready`` stays low. A new limit is never seen, because the core copies its
       configuration only at frame start.
     - high
     - POOL_EXTEND raises the running frame's limit, POOL_EMPTY is sticky and raises ``irq``,
       and grants resume after the extension.
     - ``test=pool``, exhaustion in mid-walk with the queue held back, then extension
   * - 5
     - ``rst_n`` falls after an address is accepted and before its data, or with 20 responses
       owed, and the fabric later pairs new data with the old address. A register read accepted
       just before ``ctrl_rst_n`` never gets its response.
     - high
     - ``rst_n`` is the write port's reset and ``ctrl_rst_n`` the register port's. The fabric
       and the host bridge reset their side with them, transfers in flight are abandoned on both
       sides, and no port accepts a transfer while its logic is in reset.
     - ``test=axi_reset``, ``rst_n`` in each cycle of an address and data handshake and with
       responses owed, ``ctrl_rst_n`` with a read and a write accepted, each followed by an
       access in the first cycle after release. ``test=ctrl_reset`` and ``test=axi_reset`` also
       cut register writes by a reset at every ``clk`` edge and judge each outcome by the
       handshakes that the port took. The fabric, host and source models of every run hold
       each port's outputs at 0 in reset, and the release monitor for four edges after it.
   * - 6
     - Frame N ends with slice 0 holding reserve chunk 9,001. Frame N + 1 starts its pool at
       chunk 1 and grants 9,001 to another tile, so two lists share one chunk.
     - high
     - Slices drop their reserves at FLUSH, ignore grants until the next START, and ask for
       reserves only after START. The allocator clears its pending counts at frame end.
     - ``test=frames``, consecutive frames on one pool and on alternating pools, no chunk
       granted twice in a frame
   * - 7
     - ``ctrl_rst_n`` pulses during frame N, and frame N + 1 starts before software reloads the
       registers, with an empty pool and a head table at address 0.
     - high
     - CONTROL.ENABLE, cleared by a control reset and set by software, gates each frame start.
       The core keeps its configuration copy, and the status bits are sticky in the core with
       write-one-to-clear.
     - ``test=ctrl_reset``, a control reset of minimum length in each cycle around a frame
       boundary. ``test=resets``, both resets apart: the frame offered since the core reset
       waits with ``prim_ready`` at 0 until software has loaded the registers and set ENABLE.
   * - 8
     - A slice outline of 132 x 82 um with 2,624 um2 of macros reaches 53% with the synthesized
       cells alone. Scan and repair take it to 59 to 65% in the routed slice, and the two rows
       stacked to 220 um in a die 219 um tall.
     - high
     - The slice is sized for 53% in the final layout, about 140 x 94 um, allowing about 40%
       over the synthesized area, and the die is about 342 x 244 um.
     - trial placement of the slice with scan flops and repair, which sets the outline, then
       the floorplan check in CI at 53%
   * - 9
     - The cells limits of 44,000 and 32,000, twice the estimates, were held to loosen the size
       check.
     - medium
     - Not adopted. The requirements give 22,000 and 16,000 as estimates, not targets, and
       synthesis settings alone move a count by half, so the limit is a ceiling. The planned size
       is corrected from the first synthesis, and ``TILES_PER_SLICE`` is set to come nearest it.
     - first synthesis of both levels, which reports the counts and the choice
   * - 10
     - Four macros in one row of the spine put about 650 nets over the eastern staging macro,
       which offers about 600 free M6 tracks.
     - high
     - The staging pair stands in one column at the east end across the spine and the
       north-east strip, pins facing east, with the master at the east edge and the queue pair
       west of the column.
     - global route of the top with no overflow over the staging column
   * - 11
     - The first split gave the top 2% and the slice 1%. The top's mesh carries the whole die
       and was estimated at about 2%, while a slice's short grid was estimated at about 0.2%
       although its macros alone draw about 1.85 W/mm2, so the margin sat where the drop was
       not.
     - medium
     - 0.6% in the slice and 2.4% in the top, with bumps about 40 um apart modelled as points
       on the straps under each bump.
     - sign-off ``ir`` at both levels


Second review
=============

A second review of the plan worked the cases below through it. Each held for the plan, and each is
fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Tile (0, 0) has a valid head with chunk 5 and fill 3 when ``rst_n`` is pulsed alone in
       mid-frame. The flops clear but the head macros keep the old list, ENABLE is still set,
       and the next frame grants chunk 5 to another tile while tile (0, 0) appends into its
       slot 4. Random macro contents at power-up do the same to the first frame.
     - high
     - After each core reset every slice writes all its head addresses as empty, and
       ``prim_ready`` stays low, with INIT_BUSY set, until all four slices are done.
     - ``test=resets``: a core reset alone in mid-frame followed by a frame on the same tiles
       and pool, whose lists must start empty, and both resets apart in mid-traffic, each
       order followed by that frame. The random start is each run's power-up from random flop
       and SRAM contents, which the sign-off's gate simulation gives every run (three random
       starts and all ones) and ``BENCH_SEED`` gives the RTL.
   * - 2
     - Frame 1 uses chunks 1 to 1,000 and frame 2 is loaded with 1,001 to 2,000 while frame 1
       runs. A limit taken at once lets frame 1 grant 1,001 to 1,200 with no interrupt, and
       frame 2 then overwrites those chunks.
     - high
     - POOL_LIMIT is copied at frame start like the bases. A separate register, POOL_EXTEND,
       raises the running frame's limit.
     - ``test=pool``, a frame that outgrows its pool while the next frame's limit is loaded
   * - 3
     - Software extends an empty pool by 16 chunks and then clears POOL_EMPTY. The refills use
       all 16 before the clear lands, the second exhaustion finds the bit already set, and the
       clear then removes it, so ``irq`` falls while the slices wait.
     - high
     - POOL_EMPTY is set in each cycle in which a request waits on an empty pool, a set wins
       over a clear, and the driver extends first and clears second.
     - ``test=pool``, a small extension used up before its clear
   * - 4
     - ``ctrl_rst_n`` falls next to a ``ctrl_clk`` edge while a write to a pool register
       completes. An asynchronously asserted reset reaches some registers at that edge and not
       others, so the core can take a limit of 0 in mid-frame. A core reset can likewise send
       an unsettled status bit into the running control domain.
     - high
     - Each reset is sampled by three plain flops in its own domain for assertion and release,
       only the registered result is distributed, and the minimum lengths count the
       synchronizer.
     - Every reset in the bench lasts its minimum length. ``test=resets``: each alone, both
       together and both apart in mid-traffic, a control reset over a POOL_EXTEND write and a
       core reset over a STATUS read. ``test=ctrl_reset``: a control reset at every ``clk``
       edge of a clear of INIT_DONE with a STATUS read beside it. ``test=axi_reset``: a core
       reset at every ``clk`` edge of a clear of INIT_DONE and of a POOL_EXTEND write, with
       STATUS reads beside them, and a control reset at every edge of POOL_EXTEND writes. The
       release monitor of every run holds the outputs at 0 for four edges after each release.
       A pin that changes at a clock edge is not simulated, because the simulation has no
       metastability, so the late resolution of the first synchronizer stage is not shown.
   * - 5
     - With frame end as a register write, the frame's last three records can still wait behind
       a low ``prim_ready`` when software ends the frame, and they land in the next frame. The
       plan did not say whether frame end came from a register or from the link.
     - high
     - Frame end is a marker on the ``prim_`` link (``prim_end`` = 1), accepted in order with
       the records, and the frame closes only after every earlier record's coverage.
     - ``test=frame_end``, a marker behind records held by back-pressure
   * - 6
     - Slice 0 holds column 0 at ty = 0, 4, 8 and so on up to 60, and with a head bank of
       (ty + q) mod 4 all of them fall in bank 0. Blocks of 16 small records, one in each of
       these tiles, need a read and a write of bank 0 for every tile, 32 cycles against a bound
       of 24, so throughput falls to 75%.
     - high
     - Head bank (ty + ty / 4 + q) mod 4 with the address unchanged, so a column uses all four
       banks and rows and diagonals still give one tile a cycle.
     - ``test=diagonal``, blocks confined to one column


Review of the buffer turn
=========================

A review of the buffer-turn change (the read and ended states in ``buffer_free``, the walk's start
in the cycle its close is captured, a bank issued twice in a row, and the allocator's service of a
request from its register) worked the cases below through the changed plan text alone. Each case
was then settled against the RTL, and the plan now gives the counts that the text left open.
The monitors named below first ran on a copy of the bench. From release 2.2 every run carries
them in the list monitor, built from what the binner's write port and the macro pins show, and
each was seen to fire on a copy of the RTL with a fault put in by hand (Junglefowl-TE testbench,
section Monitors).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - no.
     - failing case
     - severity
     - disposition
     - covered by
   * - 1
     - A frame of one two-record block. Until the slices drop the ended bit of buffer 0 it still
       shows walk n - 2, so tag 0 is freed and FLUSH is sent while the walk runs. With all
       staging reads granted before a close and AWREADY held low, a tag is reused while its
       words wait.
     - high
     - No fault in the design. The top sets a walk-pending flag for the buffer with the tag at
       the close command and reports a walk's end only from that flag, after the settle count
       and with the ended state held for all four slices. A tag also needs its own close, and
       FLUSH waits for every tag, so neither comes before the block's walk. The plan now states
       the flag.
     - ``test=frame_end``, whose frames include a one-record block closed by the marker, and
       the list monitor in every run: a walk's head write-back while any slice flushes, a
       block or list write after the frame's head table began, and an entry naming a block
       that is still open at the link. The tag's free, the walk-pending flag and the settle
       count are inside the design. With a settle count of 1 the mask rules of row 2 fire,
       and with FLUSH sent before the tags are free ``test=latency`` finds list writes after
       the head table began
   * - 2
     - No settle count is given, so the top may latch the stale read bit of walk n - 2 two
       cycles after the close, and block n + 2 then writes a tile that walk n has still to
       read.
     - high
     - No fault in the design. The settle count is 5 from the close command at L + 2, so the
       copies are used from L + 7, while the first copy that shows the close is loaded at L + 5,
       and the close command clears the held states. Fixed in the text with these edges.
     - the list monitor's mask rules in every run: an update comes at least 8 edges after the
       slice's last read of its buffer, and a tile's first update in a block only after the
       walk has read its word since the field was last started. The read bit is not at the
       pins. The rules fire with a settle count of 1 and with the read bit set while the close
       is pending or as soon as the walk starts
   * - 3
     - A tile retried for lack of a chunk lets a pending walk start beside it, hangs the slice
       when the finders stop first, or lets the read bit set before its mask is read again.
     - high
     - No fault in the design. A retry waits in a four-entry queue that is issued ahead of the
       finders, a walk ends only with its finders, queue and stages empty, a pending walk starts
       only then, and the read bit stays clear while a retry waits or is in the stages. Fixed in
       the text.
     - ``test=pool``, ``test=frame_end`` and ``test=workload``, whose walks retry with a close
       pending, and the list monitor's read rules in every run: the other buffer's first read
       at least 5 edges after the slice's last read, and no read of a buffer after the other
       buffer's walk began without an update between. The retry queue is not at the pins. The
       rules fire when a walk ends with a retry queued or with a tile still in stage 2
   * - 4
     - The example issues the first tile at L + 4 and the eighth at L + 11, one cycle earlier
       than the walk-start paragraph, which breaks either the mask-read order or the example.
     - medium
     - Fixed in the text. The walk's edge table gives the first issue at L + 5, its mask read at
       L + 6, and the read bit at L + 7 for a one-tile walk. Eight tiles in four banks are issued
       at L + 5 to L + 12, and the bank rule is given in edges.
     - mask latency 5 in every run, and ``test=latency``'s last frame, which prints the edges
       from the close's capture to the read bit for every tile count: 4 for one tile and 11
       to 12 for eight. Neither edge is at the pins, so the bench places the capture two edges
       before the block's last mask write and the read bit one edge after the walk's last mask
       read, as the plan's walk table gives them
   * - 5
     - A low ``word_ready`` holds a tile in stage 2 while a write-back to the same bank changes
       the macro's read output, so the tile takes the wrong head.
     - medium
     - No fault in the design. Nothing after the issue stalls. A tile is issued only when the
       word buffer has room for it and for every tile in the stages, so stage 2 always uses the
       read output in the cycle after its read edge. Fixed in the text.
     - every run: the word buffer is inside the slice, and the list monitor holds each frame's
       list writes before its head table to the heads that its walks wrote back, which a word
       lost in a full buffer breaks (``test=frames`` with a credit of six words), beside the
       bench's list checks
   * - 6
     - The allocator raises and lowers a slice's count in separate updates when it serves a
       request from its register, and a grant both bypassed and pushed into the reserve is used
       twice.
     - medium
     - No fault in the design. The count follows count + request - grant in one update, and a
       grant taken from the port register is written into the reserve and passed over on the
       same edge. The chunk allocator section and the reserve paragraph now say so.
     - ``test=pool``, and the list monitor in every run at the head pins: a chunk that starts
       two heads in one frame, and more than 16 granted chunks below the highest started one
       left unused; the fabric model also refuses a chunk started twice at the port. The
       reserve with its requests and the allocator's counts are inside the design. A request
       served from its register and not counted off leaves 18 chunks unused in
       ``test=workload``, and a fifth request or a grant used twice starts a chunk twice
   * - 7
     - Blocks of 16 one-tile records on eight tiles of one slice reach 90.3% of the bound, below
       the 95% goal, while the plan's example says block n + 2 comes in time.
     - medium
     - Open, a known weakness. When every block of a frame lies on one anti-diagonal of one
       slice, three head banks hold its tiles and one of them half, so a walk takes 11 to 16
       edges from its close's capture to the read bit. The case reads 90.3% at eight tiles and
       95.0% at seven, and the bench's one-slice frame 98.0%. The plan's head-bank text, which
       gave each bank a quarter of a diagonal, is corrected.
     - ``test=latency``'s last frame, 40 blocks at each tile count from 1 to 16 on an
       anti-diagonal of slice 0 (98.2% at eight tiles, ``tile_count_lowest_pct`` 98.2), and
       ``test=diagonal`` (``one_slice_throughput_pct`` 96.5)
   * - 8
     - A finder that used a registered summary of the touched bits would miss the bit of the
       block's last update at L + 3 and lose the tile's entry.
     - low
     - No fault in the design. Each finder reads its bank's touched flops directly and loads
       its candidate at L + 4. Fixed in the text.
     - every run, in which a block's last update is often its only tile in a slice and a missed
       tile would fail the bench's list check
   * - 9
     - The wider ``buffer_free``, the reset values of its bits and of the top's held states,
       and a cycle model of the walk are not mentioned.
     - low
     - Fixed in the text. ``buffer_free`` has 4 bits, reset to 1111, and a core reset clears the
       top's flags, settle counts and held states. The project keeps no cycle model of the walk,
       and the cases above were settled from the RTL and the bench.
     - ``test=resets`` (a core reset alone in mid-walk, both resets together and apart in
       mid-traffic) and ``test=axi_reset`` (core resets in mid-frame), each followed by a frame
       whose lists are checked, which a busy buffer or tag held over the reset would stall.
       ``buffer_free`` itself is a slice port inside the top, which the bench does not see.

Review of the first full pass
=============================

A reading of the first full pass (both levels to GDS and a whole sign-off) raised the findings
below. Each was fixed at its cause, or stays open with its reason, and the figures come from the
closing run named in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - no.
     - finding
     - disposition
     - shown by
   * - 1
     - Utilization had two readings (50.3% by the own check over rows and macros, 56.6% by
       sign-off over the rows alone), and neither was the 53% target.
     - One definition: standard cells with taps, plus macros, over the core, which is the
       slice's whole outline. The own target check uses it and holds 52 to 54%. Sign-off's
       figure leaves out the east mask column and is not this target's measure (the plan,
       Slice outline). The slice is sized for 53% at its measured cell area, 120.96 x 85.32 um.
       The die-area goal of 10,550 to 10,980 um2 had been set at the first pass's cell area
       and gave 49.7 to 51.9%; the limits now hold 10,100 to 10,480 um2 (52 to 54% at
       5,450 um2), which the outline meets.
     - the own target check; sign-off's goal check
   * - 2
     - The top's die stayed at the planned 342 x 244 um around smaller slices and was a quarter
       full, and the bump points were typed coordinates of that die.
     - The floorplan script derives the die from the slice master, the channel, the keep-out,
       the staging column, a 57 um spine and the 1.4:1 aspect (319.1 x 227.9 um, 72,713 um2). A
       6 um gap beside the staging column and a placement density of 0.55 took the global
       route's overflow from 5,481 tracks to a few dozen and the routed slack to within a few
       ps. The bump points are generated from the bump rule and the floorplan's straps and
       compared by sign-off.
     - runs 12 and 14; sign-off's goal, ir and rebuilt checks
   * - 3
     - DRC markers (M4.S.2) inside every slice copy, where the slice's own M4 wire ends meet its
       VIA45 pads beside the mask macros' pins.
     - The grid's strap vias within 40 nm of a macro signal pin on the same or the next track
       are removed, and the M5 straps keep one phase against the east mask column. The flow's
       own deck, read on the whole slice for M3 to M5, went from 48 M4.S.2 markers to none.
     - run 11; the top's sign-off drc check
   * - 4
     - Hold margins of 25 ps in the slice and 15 ps in the top stood in for the gap between
       the flow's estimates and the extraction, and cells grew 29% and 70%.
     - A scripted ECO stage repairs on wires extracted as sign-off extracts them, and the
       margins before it follow the measured gap (the plan, Hold margins).
     - run 13, with the placed cells by cause before and after
   * - 5
     - Blocks whose tiles all fall in one slice ran at 84.7% of the bound at eight tiles.
     - The buffer turn was changed and reviewed (section Review of the buffer turn). The
       bench's one-slice frame reads 98.0%. A harder case, every block of a frame on one
       slice whose anti-diagonal falls into three head banks, reads 90.3% at eight tiles
       and stays open as a known weakness.
     - ``test=diagonal``
   * - 6
     - Mutant survivors without tests.
     - A walk-start timing check in ``test=latency`` catches the slice mutant that delays a
       walk's start, and a FRAME_DONE check in ``test=frame_end`` and ``test=frames`` was
       added for the top's ``u_slice0.busy``. The survivors left cannot be told apart at the
       ports, each for the reason the README gives.
     - sign-off's mutants check at both levels
   * - 7
     - The README's figures mixed runs.
     - Every figure in the README comes from one ``make signoff`` on a clean checkout of one
       commit, recorded in runs/signoff.csv.
     - runs/runs.csv

Review of closure
=================

A reading of the closure work (the README, the run records, the plan's throughput and head-bank
sections, the integration notes' clocking and the pending list), after run release-1 had given
``bin_slice`` SIGNOFF OPEN on its die-area goal and ``binner`` SIGNOFF FAIL on the DRC and LVS of
a stale stream, raised the findings below. The figures come from the release run named in
runs/ (record 16).

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - no.
     - finding
     - disposition
     - shown by
   * - 1
     - The slice's die-area goal of 10,550 to 10,980 um2 came from the first full pass's
       5,705 um2 of cells, taps and macros. After the ECO stage the slice holds about
       5,450 um2, so the goal allowed only 49.7% to 51.9% and no outline met 53% inside it.
     - The limits now hold 10,100 to 10,480 um2 (52% to 54% at 5,450 um2), the pending row is
       gone, and the outline of 120.96 x 85.32 um (10,320 um2, 52.8%) meets the goal.
     - sign-off's goals check in runs 14 and 16; the own target check
   * - 2
     - The bench's one-slice frame mixed tile counts and slices and read 98.0%, while blocks of
       eight tiles on one anti-diagonal of a bank-skewed slice ran below 95% on a copy of the
       bench only.
     - The case is in ``test=diagonal`` as four frames of 128 blocks, one a slice, with
       ``FIGURE one_slice_throughput_pct`` held to 95%. On the first head-bank rule it read
       94.9% and was listed. The rule is now (ty + ty / 4 + 3 q) mod 4, reviewed as an
       architecture change (section Review of the head-bank rule), and the case reads 96.5%.
     - ``test=diagonal``; the model's checks over every diagonal window
   * - 3
     - The top's late clock arrivals at SS spread over 174.6 ps while its setup margin was
       3.1 ps.
     - Two causes. Clock nets with a pin in the narrow gaps around the queue and staging macros
       were routed around them, so the gated branches east of the spine came up to 150 ps late,
       and the write master's AXI outputs, launched there, were the worst setup paths. The
       tree also took each slice as a sink at its latest register, so in flat timing the
       slices' registers came 27.6 ps ahead of the top's and pulled the ports' reference
       earlier, and flat timing missed by 43.0 ps in run 14. The tree now keeps its cells out
       of those gaps and puts the clock gates against their first buffer, and a buffer ahead of
       each slice clock pin brings the slices' mean to the top's. The spread at SS is
       59.0 ps and flat timing passes.
     - runs 14, 15 and 16; the clock report; the project's flat timing
   * - 4
     - The README listed slice 0's busy stuck at 0 as a surviving mutant although a FRAME_DONE
       test had been added for it.
     - The mutant still survives in runs 14 and 16. The four slices leave reset and start their
       flush on the same edge and write the same number of heads, and the frame ends only
       after eight quiet cycles with the queue empty and the master idle, so slice 0's busy
       never decides an edge at the ports; it is listed with that reason. The survivor of the
       coverage engine (a box of span 2 taken for one slice) now fails a new buffer-turn frame
       in ``test=latency``. The slice's odd reserve count survives because the count of held
       and requested chunks is 4 whenever a walk can issue, and the other slice survivors are
       listed with their reasons in the README.
     - sign-off's mutants check, and ``test=latency``'s buffer-turn frame, which caught that
       mutant on a copy of the RTL. A mutant is a change of the RTL, so only the mutants check
       can hold it, and it runs that frame of the bench
   * - 5
     - The scan chain lengths and other generated tables in the integration notes came from
       earlier layouts.
     - The scan shift writes its chain list, and ``make doc-tables`` writes the pin, macro,
       outline, slice budget and scan chain tables from one run's databases. All of them come
       from the release run.
     - ``make doc-tables``

Review of the head-bank rule
============================

The change of the head-bank rule from (ty + ty / 4 + q) mod 4 to (ty + ty / 4 + 3 q) mod 4 was
read from the requirements and the plan's sections Tiles and interleave, Memories, Head banks,
Lists and the walk, Resets and Frame sequence, with the changed RTL and model. The mapping was
checked exhaustively in simulation of the walker for all 1,024 local indices, and the bench was
run in all twelve runs. The bench at 768 tiles a slice, the layout timing and a choice of eight
tiles at random from a whole anti-diagonal were not run. In release 2.2 the bench took over the
walker's cases and ran the random choice (rows 1 to 3 and 7 to 9).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - case
     - severity
     - disposition
     - shown by
   * - 1
     - The walker's function from a bank and address back to the local index must be one to
       one, with q[1:0] = ty[1:0] + ty[3:2] - bank in two-bit arithmetic.
     - none
     - No fault. All 1,024 indices map to distinct pairs, each equal to the model's bank and
       the address ty * 4 + q / 4.
     - the list monitor in every run, which finds each head that the flush writes to memory,
       and each valid head's chunk, at its tile's bank and address, and ``test=frames``'
       last frame, in which all 4,096 tiles have lists of their own. The walker's mapping is
       inside the slice, and an index turned the other way fails both checks
   * - 2
     - Every finder must see each touched bit once, and its clear must reach the same bit,
       retries included.
     - none
     - No fault. One touched bit reached exactly one finder at the model's bank and address,
       and the clears equalled the touched bits, for every index.
     - ``test=frames``' last frame, which touches every index of every slice in two blocks and
       checks each tile's list against the model; the finders are inside the slice
   * - 3
     - The flush and the head clear after reset must still reach every head address of every
       bank once, with the right tile in each head word.
     - none
     - No fault. The flush writes 1,024 head words, one for each index, and the clear writes
       each of the 4 x 256 addresses once. The flush order within a group of four quads changes
       from 0, 1, 2, 3 to 0, 3, 2, 1, and the interface leaves the order of head writes free.
     - the list monitor in every run: each flush and head initialisation writes every bank
       address of its slice once, and each head in memory comes from its tile's place;
       ``test=frames``' last frame; the bench's head-table checks
   * - 4
     - The 768-tile configuration must be unchanged.
     - none
     - No fault. Its routing and flush maps (bank idx mod 3) are the same as before.
     - comparison of the maps; the bench at 768 was not run
   * - 5
     - Rows, columns, the plan's example of column 0 and the table of worst cases.
     - none
     - No fault. Any four consecutive tiles of a slice's row or column fall in four banks, and
       the table is reproduced by the model.
     - a count over every window; ``model/check_model.py --bank-rules``
   * - 6
     - The plan said that four consecutive tiles of an anti-diagonal fall in three or four
       banks. For k mod 4 = 3, windows that cross a quad fall in two.
     - low
     - Fault in the text, fixed: the statement is made for the four tiles of one quad. Every
       window of eight there is two a bank, so no throughput is lost.
     - a count over every window
   * - 7
     - The plan said that a slice's tiles of a main diagonal fall in two to four banks. Under
       the new rule every window of eight falls in exactly two banks, four each.
     - low
     - Fault in the text, fixed. The walker issues such a window in 8 edges.
     - a count over every window; ``test=latency``'s last frame, whose 40 blocks on eight
       tiles of a main diagonal of slice 0 must walk in 8 edges each
   * - 8
     - The remaining loss comes from the walker's issue rule, which decides one edge at a time,
       and not from the banks alone. An order chosen with all eight tiles known walks every
       window in 8 edges under either rule. The model also starts each window at bank 0, while
       the walker starts from the bank it issued last.
     - medium
     - Fault in the text, fixed: Head banks says that the edges are those of the issue rule and
       where the model starts. The issue rule is left as it is, because the bank rule alone
       meets the bound.
     - an exhaustive search for the best issue order; walk lengths printed by
       ``test=diagonal`` (``anti_diagonal_walk_edges`` 9) and by ``test=latency`` for every
       tile count
   * - 9
     - The chosen rule still leaves walks of 9 edges, one more than keeps block n + 2 from
       waiting. At 40 blocks a frame, where fill and drain alone limit a frame to about 95.4%,
       the slice-0 and slice-2 frames read 93.4% and 94.0%.
     - medium
     - No fault against the bound. The bench's frames hold 128 blocks, and the lowest reads
       96.5%. The margin is 1.5 points.
     - ``test=diagonal`` (``one_slice_throughput_pct`` 96.5) and its frames of 40 and 160
       blocks on slices 0 and 2, printed (93.3% and 93.4%, 96.7% and 96.9%). Its frames of
       eight tiles drawn at random from a whole anti-diagonal read 94.4% on slice 0
       (``one_slice_drawn_throughput_pct``), under 95%, and stand in tb/pending
   * - 10
     - The plan rejected a rule that turns the bank by the slice's number because the slice
       does not know its number. The top can apply it by renaming the two low quad bits of the
       index that it sends each slice, and undo it where the merge forms tile numbers.
     - medium
     - Fault in the text, fixed: Head banks now describes the renaming and gives its result
       (98.5% in all four frames on a copy of the RTL). It was not taken, because it changes
       what the slice's update index means at its ports and adds logic ahead of the crossbar
       register, and the chosen rule meets the bound.
     - a copy of the RTL with the renaming in the crossbar and the merge, all twelve runs.
       A side-by-side comparison of two RTL versions, which a bench of the one RTL cannot
       hold
   * - 11
     - Timing of the changed function.
     - none
     - No fault. In the finders the inputs are constants, so the function is wiring, and each
       address takes its bits from the same flops as before. On the issue path only the two
       low index bits change, and they feed only the stage-1 index.
     - synthesis of the function before and after (8 gates, 4 levels both); no layout run.
       A synthesis trial of two versions, not a bench case
   * - 12
     - The plan's paragraph on one-slice blocks in Lists and the walk still gave the first
       rule's figures.
     - low
     - Fault in the text, fixed with the change.
     - reading
   * - 13
     - The bench's mixed one-slice frame moved from 98.0% to 98.5% with the change, because
       regenerating the case file drew new tiles for that frame, not because of the rule. The
       former RTL reads 98.5% on the new case file, and the new RTL 98.7% on the old one.
     - low
     - Fault in the figure's attribution. The commit of the rule change gives the move as
       the rule's, and this row corrects it.
     - the bench on both RTL versions and both case files, a side-by-side comparison of two
       RTL versions that a bench of the one RTL cannot hold
   * - 14
     - The reviews above still name the first rule as the fix of a column walk and list the
       one-slice case as open.
     - low
     - Those rows record what held when they were written. The current rule and figures stand
       in this section and in Head banks.
     - reading
   * - 15
     - The layouts of run release-1 were built before the change.
     - low
     - A whole run from synthesis on the changed RTL is needed before hand-off. The release
       run does so.
     - reading

Review of release 1.0
=====================

A reading of release 1.0 (run release-2) raised the findings below. Release 1.1 answers them,
and its figures come from run release-3 (runs/ records 17 and 18).

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - no.
     - finding
     - disposition
     - shown by
   * - 29
     - The plan's section Floorplan still gave the first full pass's die (316 x 226 um), a
       55 um spine, slices 126.1 um wide and the corners of that layout.
     - Fault in the text. The section now gives the final layout's die, spine, slice size,
       channel and corners, as the macro table of the integration notes gives them, with the
       slice of release 1.1 (118.422 x 85.32 um).
     - reading against ``doc/generated/outline.rst`` and ``doc/generated/macros.csv``
   * - 30
     - The slice's picture showed a field of wires with no macro outlines, so the slice's
       floorplan could not be read from it.
     - ``make gds-image-slice`` draws the eight SRAM macros as filled, labelled outlines of
       their LEF size, the rows on M1 to M3 and a marker on every M5 pin, which shows the port
       cluster. The committed picture comes from run release-3.
     - the picture
   * - 31
     - The sign-off DRC runs on a sample of the 10 um windows (36 of 117 in the slice, 148 of
       736 at the top), and nothing said how much of each die had ever been checked.
     - Three further draws at each level on the release 1.1 layouts, each with its own
       ``--seed`` and ``--out``. Every draw passed, with no
       marker outside the rules that stock blocks break too, so nothing needed a fix. With the
       sign-off run's own draw they covered 59 of the slice's 108 windows (55%) and 265 of the
       binner's 736 (36%), counted by ``scripts/drc_windows.py``, and the README says so. The
       other windows were never checked.
     - ``signoff run ... --only drc --seed 1`` to ``3`` at each level (record 18)
   * - 32
     - The top's sign-off equivalence passes with the note that 104 of its 26,196 compare
       points rest on 20,000 random cycles rather than a proof, and neither the README nor the
       records said so.
     - The README says so where it lists what was checked. ``make equiv-top`` runs the flow's
       own equivalence checker on the top's final netlist against its RTL, with the slices and
       SRAMs compared at their pins. On run release-3's netlist it proved all 1,755 of its
       compare points. That checker pairs no registers one to one, so the coverage engine's
       ``s1_product_b`` bits are proved only through the outputs and block pins that they
       feed; a run that pairs registers ended with no answer (registers without a partner in
       the netlist), so a proof bit by bit is not available from it.
     - ``make equiv-top`` (record 18)
   * - 33
     - Release 1.0 placed 115,724 cells against the estimate of about 104,000: the top 66% over
       its netlist (37,096 against 22,376) and each slice 18% (19,657 against 16,720), with
       about 12,000 buffers at the top.
     - Five causes were found in the logs and timing (record 17): the top's repair buffered
       5,220 nets into or over the slices against crosstalk, which no sign-off limit asks for;
       timing-driven placement buffered on its own; the SRAMs, whose views ask 50 ps of hold,
       were clocked at or after their writers' depth; the hold repair padded ends that already
       met its margin; and the slice's chains were not stitched by clock leaf. Each is fixed
       at its cause. Release 1.1 places
       100,293 cells in all, 18,285 a slice and 27,153 at the top, under the estimate. The
       top's setup fell by 3.7 ps to +13.3 ps at a port budget into a clock gate, which record
       18 explains; every other timing figure stayed within 3 ps of release 1.0 or improved.
     - ``make census-slice`` and ``make census-top``; records 17 and 18

Review of release 1.1
=====================

A reading of release 1.1 (run release-3) raised the findings below. Release 1.2 answers them, and
its figures come from run release-4 (runs/ record 19).

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - no.
     - finding
     - disposition
     - shown by
   * - 34
     - The top's worst setup path (+13.3 ps) runs from ``m_axi_wready``, with its 490 ps budget,
       through the write master's logic into the enable of its clock gate, which is clocked
       180 ps ahead of the gated registers that the budget counts from.
     - Open, for a later timing job, as asked: the fix is a registered ready (a skid stage) or
       an enable taken off the port, and either changes the frozen RTL. Release 1.2 leaves the
       path as it was, at +13.3 ps.
     - the ECO's sign-off (record 19)
   * - 35
     - With the router's crosstalk buffering off, nothing in the flow or the sign-off looks at
       coupling on the top's long buses over the slices, and the README did not list it as
       unchecked. Record 17 quoted the tool's own options and a message number.
     - The plan's section Clocks and the README's open items now say plainly that crosstalk
       delay and noise are not analysed. Record 17 gives the cause and the setting in the
       flow's words, and the synthesis summary that the make files read is named in tools/.
     - reading
   * - 36
     - The README and record 17 called the cell figure the customer's estimate.
     - Both now call it the specification's estimate.
     - reading
   * - 37
     - The sampled DRC had never drawn 45% of the slice's windows and 64% of the top's, so an
       ECO confined to a few windows could go unchecked.
     - ``eco/eco_windows.py`` lists every 10 um window that holds an ECO cell or a rerouted
       wire, and ``scripts/drc_windows.py --need`` lists each with the seeded draws that
       covered it. Record 19 gives the list, with the windows that no draw reached marked
       unchecked, and the README states the coverage of each release.
     - ``signoff run signoff/binner_eco.toml --only drc --seed N`` (record 19)
   * - 38
     - The top's port buffers rose from 723 to 998 and its clock tree fell from 727 to 510
       cells with no stated cause.
     - Not studied. Record 17 says so for both, and the README's open items now say it too.
     - reading

Review of release 1.2
=====================

The init-done interrupt of release 1.2 was read against the specification's resets and crossings.
The reading covered Junglefowl-TE interfaces, sections Registers, Status bits and their clears,
Register writes during a frame and Resets, and Junglefowl-TE binner, sections Clocks, Resets,
Modes and scan and Release 1.2: init-done interrupt. It also covered the ECO's RTL patch and
register list against the frozen register block, frame control, top module and reset synchronizer.
A simulation of the patched register block and frame control on a copy, with both synchronizers
and ``ctrl_clk`` in phase with every second ``clk`` edge, moved the fall of INIT_BUSY over the
``clk`` edges around a clear of STATUS[3] and worked each reset alone and both together. The twelve
bench runs of release 1.1 were run unchanged on a copy of the patched RTL. The scan chains were
traced in the final top netlist that the ECO starts from, which matches run release-3's chain
table. The ECO's layout and timing, the scan shift and four-state simulations and the patched bench
were not run. Below, E0 is the ``ctrl_clk`` edge at which a STATUS write's response is presented,
which is also where its clear level begins. M is the next ``clk`` edge, and E1 is the next
``ctrl_clk`` edge, where the level ends.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 39
     - Status bits and their clears states the rule for INIT_DONE by the ``clk`` cycle "in
       which INIT_BUSY falls", but INIT_BUSY falls at an edge. Take a fall at E0. INIT_DONE is
       set at E0 and the clear removes it at M, so it reads 1 for one ``clk`` cycle only.
       No STATUS read and no ``irq`` sample ever sees it. A read captured at E0 still
       shows INIT_BUSY at 1, and every later read shows both bits at 0. A reader who counts a
       fall at E0 as a fall in the clear's first cycle expects INIT_DONE to stay set.
     - low
     - Fault in the text, and the RTL is kept. Status bits and their clears now gives the
       rule by edges: the clear's level starts at E0, acts at M and ends at E1, a fall at M or
       later leaves INIT_DONE set, a fall at E0 or earlier is cleared, and a fall at E0 is
       never seen. The binner's table of new registers says "at the ``clk`` edge at which".
     - ``test=resets``: a clear of INIT_DONE in each of offsets -6 to +5 from the set, over
       successive core resets in both phases, each judged at the ports against the model's
       table (run release-4).
   * - 40
     - The resets are applied apart. ``rst_n`` pulses, then ``ctrl_rst_n`` pulses while the
       heads are still being written. Control reset says that setting IRQ_ENABLE[3] raises
       ``irq`` at once "unless software has cleared INIT_DONE first". A driver therefore
       clears INIT_DONE, sets IRQ_ENABLE[3] and waits for ``irq``. If INIT_BUSY fell at or
       before that clear's E0, the clear removes INIT_DONE and ``irq`` never rises. INIT_DONE
       is never set while INIT_BUSY reads 1, so the early clear can only remove a real end of
       initialisation, and the driver then waits for ever.
     - medium
     - Fault in the text, and the RTL is kept. The last paragraph of Control reset now gives
       the sequence: after a control reset software reads STATUS, clears INIT_DONE only once
       it has read the bit as set, and waits for ``irq`` only while INIT_BUSY reads 1.
     - ``test=resets``, both resets apart: with ``rst_n`` first and ``ctrl_rst_n`` 4 to 10
       ``ctrl_clk`` cycles later, the control reset comes while the heads are written, and the
       bench then follows the sequence of Control reset (STATUS first, INIT_BUSY found set,
       IRQ_ENABLE[3] set, ``irq`` awaited, INIT_DONE cleared only once read as set), with
       ``irq`` rising at the end of initialisation. ``test=ctrl_reset`` follows the same
       sequence after each control reset that cuts a clear of INIT_DONE. The clear sweep of row
       39 covers a clear before the set. A driver that clears first is software's fault and is
       not run.
   * - 41
     - The release 1.1 run ``test=registers`` fails on the patched RTL with three errors.
       "STATUS after head initialisation" reads 0x008 against 0x000, and "IRQ_ENABLE field"
       reads 0xF and 0xC against 0x7 and 0x4. These are release 1.2's intended values. The
       other eleven runs pass with release 1.1's figures (``throughput_pct`` 99.4,
       ``one_slice_throughput_pct`` 96.5, ``mask_latency_cycles`` 5).
     - low
     - No fault in the design. The ECO's bench patch must expect 0x008 after initialisation
       and a four-bit IRQ_ENABLE field. It must also check that a write of 1 to STATUS[3]
       brings STATUS back to 0.
     - ``test=registers``, whose values (0x008 after initialisation, the four-bit field) come
       from the model's status rule, and the write of 1 to STATUS[3] that brings STATUS to 0.
       The checks were a patch of the ECO in release 1.2 and are the project's bench from
       release 2.0.
   * - 42
     - A clear of STATUS[3] in each cycle around the fall of INIT_BUSY. With a fall at M, the
       set meets the clear's first cycle and wins, and clear-seen keeps the second cycle from
       acting. With a fall at E1, the clear acts on 0 at M and the set follows. With a fall
       after E1, the clear has no effect. With a fall one or more edges before E0, the clear
       removes the bit, as a clear after a set should, and an enabled ``irq`` falls at E1.
     - none
     - No fault. After E1, INIT_DONE reads 1 for a fall at M, at E1 or later, and 0 for a fall
       at E0 or earlier, with the fall in either phase of ``ctrl_clk``.
     - ``test=resets``, the clear sweep of row 39 at the ports (run release-4).
   * - 43
     - A core reset alone, with IRQ_ENABLE[3] set, INIT_DONE set, ``irq`` high and the pin
       falling after ``clk`` edge n. The three flops pass the reset on by n + 3, or by n + 4
       when the first sample resolves late. INIT_DONE and clear-seen take 0 at n + 4 (n + 5),
       and ``irq`` falls at the next ``ctrl_clk`` edge, n + 5 to n + 7, with STATUS at 0x200.
       A reset of 8 cycles holds the pin low past n + 8, so ``irq`` is already 0 when the reset
       ends. IRQ_ENABLE is kept. INIT_DONE is set at the edge at which the core reaches idle,
       the first from which a frame may start. A clear level cut by the release acts only in
       its second cycle, when every status bit is 0.
     - none
     - No fault. In the simulation INIT_DONE fell at n + 4 and ``irq`` at n + 5 or n + 6 in
       the two phases, and ``irq`` rose again after initialisation.
     - ``test=resets``: a core reset alone in mid-traffic (STATUS 0x200 with ``irq`` low, then
       0x008 with ``irq`` raised), and one STATUS read a core reset stepped over the end of
       initialisation in both release phases (run release-4). ``test=axi_reset``, ``rst_n``
       over a clear of INIT_DONE: with IRQ_ENABLE[3] and INIT_DONE set, ``irq`` must be low as
       each reset of 8 cycles ends and rise again at the end of initialisation, with the clear
       cut at every ``clk`` edge.
   * - 44
     - A control reset alone, with INIT_DONE set, ``irq`` high and a write of 1 to STATUS[3]
       in flight. ``irq`` and IRQ_ENABLE take 0 by the fifth ``ctrl_clk`` edge (the fourth in
       the simulation), and STATUS still reads 0x008. Setting IRQ_ENABLE[3] again raises
       ``irq`` at the next ``ctrl_clk`` edge. The clear level is a ``ctrl_clk`` register whose
       reset wins over the write, so a cut write clears bit 3 for two ``clk`` cycles or not at
       all.
     - none
     - No fault. The section already tells software to read STATUS again after a control
       reset.
     - ``test=ctrl_reset``, control reset across a clear of INIT_DONE: with INIT_DONE set and
       ``irq`` high, ``ctrl_rst_n`` falls at every ``clk`` edge of a write of 1 to STATUS[3],
       with address and data together and each three cycles ahead. STATUS must read 0x008 when
       the write was not taken whole and 0x000 when its response was presented, IRQ_ENABLE 0
       and ``irq`` low after release, and setting IRQ_ENABLE[3] again must raise ``irq`` at
       once while INIT_DONE is set. A write taken and reset before its response is not reached
       at the ports, since the host bridge stops one edge after its pin falls. ``test=resets``
       checks a control reset alone in mid-traffic (STATUS 0x108, IRQ_ENABLE 0, ``irq`` low).
   * - 45
     - Both resets at minimum length, together or in either order. INIT_DONE is set at the end
       of initialisation whether or not the control domain is in reset. During that reset
       ``irq`` is 0, and after it IRQ_ENABLE is 0. ``irq`` therefore rises only when software
       sets IRQ_ENABLE[3]. It rises at once if initialisation has already ended, and otherwise
       at its end.
     - none
     - No fault, and the both-resets paragraph says so.
     - ``test=resets``, both resets apart: each order, 1 to 10 ``ctrl_clk`` cycles between
       the falls, from mid-traffic. INIT_DONE is set at the end of initialisation whether the
       control domain was in reset or not, ``irq`` is low and IRQ_ENABLE 0 after the resets,
       and ``irq`` rises at the end of initialisation once IRQ_ENABLE[3] is set.
       ``test=registers`` and ``test=ctrl_reset`` show the rise at once when initialisation
       has already ended. Every run starts with both resets together, and ``test=resets``
       also applies them together in mid-traffic.
   * - 46
     - A write of 0xF to STATUS clears all four bits at M. No other bit can be set at the edge
       at which INIT_BUSY falls, because no frame or write runs during initialisation. A write
       of 0x8 with strobes 1110 clears nothing, and an IRQ_ENABLE write with no strobes keeps
       bit 3. IRQ_ENABLE[3] written while INIT_DONE is set raises ``irq`` at the next
       ``ctrl_clk`` edge (taken at edge 143, ``irq`` at 145 in the simulation).
     - none
     - No fault.
     - ``test=registers`` and ``test=resets``: clears of the other sticky bits and a write of
       bit 3 with no strobes leave INIT_DONE set, and IRQ_ENABLE written 7, 8, 0, F and 8
       raises and lowers ``irq`` (run release-4).
   * - 47
     - The clock ratio against each new crossing. The clear level of bit 3 leaves at a
       ``ctrl_clk`` edge, and INIT_DONE and clear-seen take it at the next ``clk`` edge.
       INIT_DONE leaves at any ``clk`` edge, and ``irq`` and bit 3 of the read data take it at
       the next ``ctrl_clk`` edge, at worst one ``clk`` edge later. Both are single
       ``clk``-cycle paths (889 ps), like those of bits 0 to 2. The constraints time
       ``ctrl_clk`` as ``clk`` divided by 2, with no exception on these paths. The two-cycle
       level needs ``ctrl_clk`` in phase with every second ``clk`` edge, and it works with
       either choice of edge.
     - none
     - No fault.
     - The ECO's sign-off slack in every mode and corner (setup +13.3 ps at SS, hold
       +9.7 ps at FF, run release-4), and the own flat timing.
   * - 48
     - ``irq`` against the north edge's 800 ps at ``ctrl_clk``. ``irq`` still leaves straight
       from its flop. The ECO keeps that flop and its output net, so the output budget is
       unchanged. Only the flop's input cone grows, by one term. In release 1.1 the WRITE_ERROR
       flop, whose clock and chain place INIT_DONE takes, stands about 43 um from the ``irq``
       flop.
     - none
     - No fault shown. The ECO must leave the ``irq`` output net as it is.
     - The ECO's sign-off timing in run release-4. The ``irq`` output net is not among the
       176 nets that the frozen check counts as rerouted.
   * - 49
     - Reset values and unknowns. STATUS reads 0x200 during initialisation and 0x008 after
       it. IRQ_ENABLE reads 0 after a control reset, and release 1.1 reads bit 3 of both
       registers as 0. After both resets, ``irq`` ANDs each status bit with an IRQ_ENABLE bit
       of 0, so it cannot be unknown even while INIT_DONE still is.
     - none
     - No fault.
     - The own four-state reset check, on the RTL and the final top netlist, which hold the
       change from release 2.0 (``reset_outputs rtl and netlist: PASS`` at both periods in run
       release-7).
   * - 50
     - Scan and the clock mux. The ECO's register list gives each new flop the clock net and
       chain place of a sibling. WRITE_ERROR and clear-seen bit 2 both lie on ``clk`` leaves in
       chain 14 (2,648 flops). IRQ_ENABLE[2] and clear bit 2 lie in chain 15 (265 flops), where
       every flop is on the clock mux's tree. Each chain gains two flops. Chain 14 becomes
       2,650 with its polarity unchanged, and chain 15 becomes 267 and stays inverted. In
       shift mode the new control-domain flops shift on ``clk`` through the mux, like their
       siblings.
     - none
     - No fault. The plan's "one of the core's chains 12 to 14" is chain 14 for both core
       flops.
     - The own scan shift through all 16 chains of the ECO's netlist, and the chain table of
       the integration notes from it (run release-4).
   * - 51
     - The documents against the patch. Each of these matches the patch: the table of new
       registers with its clocks and resets, ``irq`` as the OR of STATUS[3:0] AND
       IRQ_ENABLE[3:0], bit 3 of the read data, the strobe rule, and INIT_DONE kept by a
       control reset and cleared by a core reset. So do the six registers of the ECO's list.
       No other register's next state changes. The merged write value's bit 3 differs only
       for STATUS, which clears from the raw write data, and for IRQ_ENABLE.
     - none
     - No fault beyond rows 39 and 40.
     - Sign-off's equiv and rtl checks on the ECO's configuration, and ``make equiv-eco``
       (run release-4).


Review of the 1.2 GHz grade
===========================

The plan's section on the 1.2 GHz grade was read, before its RTL changes, by a reader with no part
in it, who worked cases through it against the budgets, the resets and mode changes and ordinary
operation. The rows below give each finding, what was done and the test or run that covers it;
rows 52 and 53 come from the review of release 1.2, and row 34 is carried from the review of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 34
     - The top's worst path ran from ``m_axi_wready`` through 117 ps of logic into the enable of
       the write master's clock gate, which is clocked about 180 ps ahead of the registers that
       the port budget counts from: +13.3 ps at 1.125 GHz, about -43 ps at 1.2 GHz.
     - serious at 1.2 GHz
     - Fixed in the RTL (9d8b8bc): no ready reaches a clock-gate enable; the AW and W registers
       are ungated with the live ready as hold select. The same rule took ``prim_valid`` off the
       link register's gate (34f0c3f).
     - Record 20 (the failing paths at 0.833 ns before the change), record 21 (trials 2 and 3),
       and run release-6's sign-off of ``binner`` and ``binner_1200``, whose worst end is no
       longer a clock-gate enable.
   * - 52
     - Seven DRC draws of the ECO's top took 351 of its 736 windows and four of the slice 59 of
       108; about half of each die was never drawn.
     - serious
     - Seeded draws (``--only drc --seed N``, each with its own ``--out``) on release 2.0's
       layouts beside the release's run, counted by ``scripts/drc_windows.py``. A draw takes
       about 1.3 minutes of one core a window (36 windows a slice draw, 147 a top draw), so
       drawing every window at random takes about 12 slice draws and 30 top draws, more than
       the session's cores allowed beside the release run. The windows drawn and those never
       drawn are listed by window in record 23.
     - Record 23 and its excerpt of windows.
   * - 53
     - Two review cases of the ECO (a control reset cutting a write of 1 to STATUS[3], the two
       resets applied apart) rest on a simulation of a copy; the bench is full at twelve runs.
     - medium
     - Stayed open while the bench was locked. Release 2.2 takes both cases into the bench.
     - ``test=ctrl_reset``, control reset across a clear of INIT_DONE, and ``test=resets``,
       both resets apart (section Review of release 1.2, rows 44 and 45).
   * - 54
     - The period stands in each level's design file too, so a grade configuration on the
       1.125 GHz design files simulates at 0.889 ns against a 0.833 ns SDC, and ``binner_1200``
       would read the 1.125 GHz slice report.
     - serious
     - ``make grade-designs`` writes the grade's design files from the 1.125 GHz ones
       (``scripts/grade_design.py``, which changes the clock periods only and refuses a design
       whose clocks it is not given); ``binner_1200``'s slice macro reads
       ``bin_slice_1200``'s report.
     - Run release-6: the bench of ``bin_slice_1200`` and ``binner_1200`` at 0.833 ns, and
       ``binner_1200``'s levels check on ``bin_slice_1200``'s report.
   * - 55
     - Registering ``wready`` and advancing on the registered copy drops and repeats beats
       (ready 1, 0, 1, 1); its safe form sends a beat every other cycle; a skid register behind
       the write master's clock gate brings the port back to the gate's enable.
     - serious
     - The handshake acts on the live ready, which only selects the ungated AW and W registers
       and sets one-bit flags (plan, Handshake at the write port). A copy that advanced on
       registered readies failed the bench's random run (record 21).
     - ``test=random`` at both periods: its ``w_1011`` phase (W ready 1, 0, 1, 1 from a write's
       first edge, every word checked in memory) and its frames at W 60%, AW 70%. A copy holding
       W on a registered ready failed the ``w_1011`` phase with the 70/60% frames set to 100%,
       and the frames themselves otherwise; a copy that loads every other cycle failed the
       always-ready phase's 16 writes in a row (Junglefowl-TE testbench, section Write port and
       register runs).
   * - 56
     - The slice holds 5,337 um2 on 10,104 um2 (52.8%); 54% allows 5,456 um2, so upsizing has
       119 um2.
     - minor
     - The slice closed at 0.833 ns with the flow alone and holds 5,362 um2 (53.07%) by the own
       target check, 25 um2 of the budget, with the same outline.
     - Run release-6: ``make signoff-own`` (target check) and ``make census-slice``.
   * - 57
     - A stage between the coverage step register and the coverage result lies inside the
       buffer-turn loop: the one-slice anti-diagonal run would fall from 96.5% to about 93.7%.
     - minor
     - No coverage stage was added; the coverage engine's setup stages hold at 0.833 ns
       (record 21), and the plan says where a stage would go.
     - ``test=diagonal``: 96.5% at both periods (run release-6).
   * - 58
     - The slice's side of the boundary held 90.0 ps, about 64.8 ps at the 833 ps split, and
       paths between ``clk`` and ``ctrl_clk`` are one ``clk`` cycle long and lose 56 ps.
     - minor
     - Figures corrected in the plan; the crossings were on the trial's list and none was under
       60 ps at 0.833 ns (record 20).
     - The slice budget table from run release-6's flat timing, and ``binner_1200``'s slack.


Review of release 2.0's RTL
===========================

Release 2.0's changes to the write master (9d8b8bc) and to the primitive link (34f0c3f) were read
as the diff on 2b7d4b4, whose RTL is the same as that of the two commits. The reading covered the
requirements, Junglefowl-TE binner (section Release 2.0 with its subsections Handshake at the write
port, Input link and Tests of the changes), Junglefowl-TE interfaces (sections Primitive link, AXI4
write master and Register writes during a frame), records 20 and 21 and review rows 34 and 52 to
58. On a copy of the sources the twelve bench runs passed at 0.889 and 0.833 ns with release 1.2's
figures. Two simulations and a timing script were written for this review and run on copies. The
first runs release 1.2's write master and the new one side by side on the same random inputs, 10
million cycles over ten input profiles, and compares every output at every edge (address, data and
strobes while their valid is 1). The second is a copy of the bench with a second instance of
release 1.2's RTL on the same pins, compared at every edge at the ports and at the staging writes,
coverage results, link register, frame state, frame copy of the configuration and error capture. It
also counts every cycle with ``prim_ready`` set while the link register holds a transfer that setup
1 does not take. It ran the twelve runs and 69 more with what the locked bench lacks: random data
and ``prim_end`` on the idle link, extra source gaps, offers withdrawn before acceptance, ENABLE
held at 0 in the cycle that decides a start or in a frame's first cycle, random error responses,
responses held back until 16 writes are owed, and fixed ready patterns. Two of the 69 failed on the
bench's own expectations, which the perturbation breaks (``test=ctrl_reset`` read the WRITE_ERROR
bit that injected errors set, and ``test=frame_end`` with responses delayed 40 to 90 cycles ran
past its limit of 60,000 cycles a frame), both with no difference from release 1.2. Both
comparisons were seen to fail on mutated copies (three write masters, among them one that acts on
registered readies, and a frame control without its marker term). The script lists the paths from
every ``m_axi_`` and ``prim_`` input into a clock-gate enable. It found 9 on release 1.2's top,
synthesized again for this review, and none on the new one. The flow was run on the copy from
synthesis through the finished top at ``FLOW_PERIOD_PS=833`` on 4 threads. By its placed area
(50,084 um2) and flat setup (+1.8 ps) it is the layout of run trial-1200-3. Its port paths were
timed after the tree and on the final extraction, and the own flat timing at 833 ps, the scan shift
through all chains and the four-state reset check were run on it. Sign-off, equivalence, coverage
and mutants, the own clock-slew and targets checks, the census and any formal proof were not run.
Sign-off figures below are record 21's. Edges are named E0, E1 and so on, with the write under
discussion loaded at E0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 59
     - The fabric always ready. Write A loads at E0. At E1 both readies are 1, both holds are 0,
       so ``load`` is 1 and both registers take write B. ``loaded`` (set at E0) stores A's
       address in its owed slot at E1 from the AW register's value before E1, which is A's.
       One write leaves every cycle, as in release 1.2.
     - none
     - No fault. ``load`` is the same function of the same signals as before, so the handshake
       is cycle for cycle release 1.2's.
     - ``test=workload`` (99.4%) and ``test=diagonal`` (98.5%, one-slice 96.5%) at both
       periods, and ``test=random``'s ``always_ready`` phase, 512 writes in the first frame's
       head writes (``write_rate_pct_always_ready`` 96.4, ``writes_in_row_always_ready`` 52,
       at least 16 required). The review's side-by-side run compared two RTL versions, which a
       bench of one design cannot hold.
   * - 60
     - W ready 1, 0, 1, 1 from E1, AW always ready. E1: A taken, B loads. E2: AW takes B, W
       refuses, ``data_hold`` keeps B in the W register, and the free AW register takes the
       next candidate with ``m_axi_awvalid`` at 0. E3: W takes B, ``address_hold`` is 0 since
       AW is not valid, and C loads. Each beat goes once. A copy acting on the registered ready
       reads 1 at E2, loads C there and loses B, then holds C at E3 where the fabric has taken
       it, so C goes twice.
     - none
     - No fault. The live ready selects the hold at the edge it is sampled.
     - ``test=random``: the phases ``w_1011``, ``aw_1011``, ``both_1011_together`` and
       ``both_1011_apart_1`` to ``_3`` (one refusal in four edges on W, on AW, or on both at
       offsets 0 to 3), 256 writes each with every word checked in memory, write rates 74.6 to
       75.1% and 50.1% with the refusals two edges apart. A copy holding W on a registered
       ready failed the ``w_1011`` phase. The side-by-side count compared two RTL versions,
       which a bench of one design cannot hold.
   * - 61
     - AW ready 0 at E1 and E2, W always ready. E1: W takes A and the free W register takes
       the next candidate with ``m_axi_wvalid`` at 0, while ``address_hold`` keeps A's address.
       ``loaded`` stores A's address at E1 from the held value. E3: AW takes A, both holds are
       0 and B loads at E3. With W refused instead, the same happens with the roles swapped.
       The owed slot is written at E1 whatever the AW register does at that edge.
     - none
     - No fault. The next write loads at the edge of the later handshake and is presented from
       the cycle after it, as the interfaces say. The plan's "loads in the cycle after the
       later handshake" means the same and could say "is presented".
     - ``test=random``: its 70/60% frames, the ``aw_1011`` and ``w_1011`` phases, and the
       phases with AW or W ready at one edge in four (``errors_5_aw_0001``,
       ``errors_5_w_0001``), all checked in memory. The side-by-side count compared two RTL
       versions, which a bench of one design cannot hold.
   * - 62
     - An error response while a channel stalls. Write k loads at E0, AW is refused at E1 to
       E3 and taken at E4, and its failed response is registered at E9. ``owed[k]`` was written
       at E1 from the held AW register, and the capture at E10 reads it. At E9 the AW register
       holds or reloads write k + 1, which the capture does not read.
     - none
     - No fault. The owed slot is written one edge after the load, before any AW handshake,
       so the AW register's later holds and reloads cannot reach it.
     - ``test=random``'s error phases: 3% and 5% SLVERR and DECERR at 100%, 70/60%, 50/50% and
       30/30% ready, 5% with AW or W ready at one edge in four, and 3% with 16 writes owed, in
       44 rounds. After each round WRITE_ERROR, ERROR_ADDR_LO and ERROR_ADDR_HI must give the
       round's first failed write. ``write_errors_captured`` 31, of which 20 met a refused
       channel, 7 followed an AW refused two or more edges past W and 6 a W past AW. Copies
       that capture from the AW register, capture at every failed response, or flag SLVERR
       alone failed it. The side-by-side count compared two RTL versions, which a bench of one
       design cannot hold.
   * - 63
     - The limit of 16 reached and released. With 15 owed, write 16 loads at E0. ``loaded`` is
       1 in the next cycle and ``below_limit`` is 0, so no write loads at E1 although both
       channels are free. The count reaches 16 at E1. A response sampled at Er is registered
       there, lowers the count at Er + 1, and the next write loads at Er + 2. Meanwhile the
       free AW and W registers follow the candidate, which is not valid.
     - none
     - No fault. The count and the limit did not change, and the hold selects do not take part
       in them.
     - ``test=random``'s ``delayed_17_35`` phase (1,024 writes, responses after 17 to 35
       cycles, 3% errors, ``writes_after_limit`` 162) and ``test=frame_end``'s last frame at the
       same delays, which ends with 16 owed (``writes_after_limit_frame_end`` 686). Every write
       is checked in memory. Copies that load at 16 owed, or send a queue word at the limit
       without loading it, failed both runs. The side-by-side count compared two RTL
       versions, which a bench of one design cannot hold.
   * - 64
     - Every landing beat is now written into the slot at ``beat_in_now``, also when it goes
       straight to the W register. A read is requested only while buffered, landing and
       granted beats total under 3, so at most two are buffered when a beat lands. With slots
       0 and 1 full, a beat landing at E5 goes into slot 2. A beat sent straight finds the
       buffer empty and is written into the slot that ``beat_in_now`` and ``beat_out_now``
       both name, without being counted. A queue word waits while a beat is buffered or
       landing, as before.
     - none
     - No fault. No live beat can be overwritten.
     - ``test=workload``, ``test=diagonal`` and ``test=random``, where beats and words
       interleave, in ``test=random`` also under the fixed refusal patterns, with every word
       checked in memory. The slot a beat takes is internal, and the review's side-by-side run
       compared two RTL versions, which a bench of one design cannot hold.
   * - 65
     - ``rst_n`` falls during a refused AW or W handshake. Both valids are 0 after the first
       edge of the core reset, and the fabric drops its side. The ungated AW and W registers
       keep taking the next candidate through the reset, which nothing reads. After the release
       no write is waiting until a beat or word arrives. The core reset also clears ``link_valid``,
       ``open_count`` and ``frame_start``. The link register keeps its old tag, which is read
       only while ``open_count`` is not 0. A control reset reaches none of these registers.
     - none
     - No fault.
     - ``test=axi_reset`` (``rst_n`` in each of six cycles of a refused AW and of a refused W
       handshake, then with 16 owed), ``test=resets`` and ``test=ctrl_reset``. The values the
       ungated registers take through the reset are internal, and the review's comparisons
       with release 1.2 ran two RTL versions side by side, which a bench of one design cannot
       hold.
   * - 66
     - The link register loads in every cycle with ``prim_ready`` set. Take ``prim_ready`` 1
       and ``prim_valid`` 0 in cycle t. The register takes ``prim_data`` and ``prim_end`` as
       they stand, and ``link_valid`` keeps its value unless setup 1 takes the register. This
       is safe only if ``prim_ready`` is never 1 while an untaken transfer is held. With
       ``prim_end`` at 1 on the idle link, ``link_marker`` reads 1 with ``link_valid`` at 0,
       and ``marker_held`` ignores it.
     - none
     - No fault. ``prim_ready`` for the next cycle rests on ``pipe_ready_next``, which
       release 1.2 already relied on for any offered transfer, so the change adds no new
       dependence.
     - ``test=random`` and ``test=frame_end`` drive random ``prim_data`` and ``prim_end`` in
       every cycle with ``prim_valid`` at 0, and ``test=random`` delays one record in five by
       up to four more cycles. A copy whose frame control takes ``link_marker`` without
       ``link_valid`` failed ``test=random`` and passed with the idle link held at 0. Offers
       withdrawn before acceptance are outside Junglefowl-TE interfaces, section Primitive
       link (the source holds valid until the transfer), so the bench makes none. Whether the
       link register holds an untaken transfer is internal.
   * - 67
     - The open tag from the link register. A record opens a block at edge t, where
       ``link_tag`` and ``link_buffer`` take ``alloc_tag`` and ``next_buffer``. Every later
       load while ``open_count`` is not 0, idle loads included, takes them back unchanged. A
       marker after five records writes bank 0 alone in the next cycle at
       {``link_tag``, (5 - 1) >> 1}, tag * 8 + 2, which release 1.2's {``open_tag``, 5 >> 1}
       also gave. The 16th record wraps ``open_count`` to 0, and the next record takes
       ``alloc_tag``.
     - none
     - No fault.
     - Every run: a wrong tag or buffer puts records in the wrong block or slot, which the
       memory check of each block's records finds. The staging writes and coverage results
       are internal, and the review compared them between two RTL versions, which a bench of
       one design at its ports cannot do.
   * - 68
     - Frame start and end, by cycles. A transfer is offered in t0 with the core idle and
       ENABLE set. ``frame_start`` is 1 in t0 + 1, where ``frame_running`` and
       ``frame_active`` read it and ``core_idle`` closes the copy gate, and the state is RUN
       from t0 + 2 (t0 + 1 in release 1.2). A record accepted in t0 + 1 takes slot 0. A marker
       accepted in t0 + 1 stands in the link register in t0 + 2, where ``marker_held`` clears
       ``frame_running``, and the state is DRAIN from t0 + 3 (t0 + 2 before). Release 1.2
       could not leave DRAIN in t0 + 2 either, since ``front_end_active`` includes
       ``link_valid``. The next frame's first transfer waits with ``prim_ready`` at 0 and its
       start is decided in the first idle cycle, as before.
     - none
     - No fault. Every output keeps its cycle.
     - Every run accepts a record in a frame's first cycle. ``test=frame_end`` accepts a
       marker there once, and accepts two markers behind records still in coverage (48 and
       1,024 steps, ``markers_behind_steps`` 2), each checked by the frame's memory image and
       FRAME_DONE. ``test=frames`` and ``test=frame_end`` run frames back to back. Where the
       marker waits, and the cycle at which the state enters RUN or DRAIN, are internal.
   * - 69
     - ENABLE around the first cycle of a frame. At 0 in the deciding cycle t0,
       ``frame_start`` and ``prim_ready`` stay 0 and the frame starts once ENABLE is back. At 0
       in the first cycle t0 + 1, ``frame_start`` is already 1, the state moves to RUN whatever
       ENABLE reads, and only the next start waits. Release 1.2 decides both the same way.
     - none
     - No fault.
     - ``test=registers`` lands the write that clears ENABLE with its response 2 and 1 edges
       before a frame's start edge (the deciding cycle) and at and 1 edge after it (the first
       cycle), and checks the start or wait, FRAME_ACTIVE, the start once ENABLE is set again,
       and that the next frame waits. Copies that ignore ENABLE at the start, take it one edge
       late, or look at it in the first cycle failed it.
   * - 70
     - Scan and ``test_mode``. The 554 AW and W bits are ungated scan flops with the hold
       multiplexer ahead of the scan multiplexer. In shift ``scan_en`` selects the chain and
       every clock gate opens through its test enable, as before. In capture the hold select
       comes from the ready ports, which the tester drives. The chains lose the 56 strobe flops
       and the gatherer's 11.
     - none
     - No fault.
     - The own scan shift through all 16 chains of the copy's routed top (19,877 flops, the
       top's chains 12 to 14 at 2,626 each and chain 15 at 267) and the own four-state reset
       check on the RTL and the netlist (no unknown control output after reset). Sign-off's
       scan checks were not run. The bench runs with ``scan_en`` and ``test_mode`` at 0 and
       the chains exist only in the netlist, so it cannot show them.
   * - 71
     - The five-cycle bound and throughput. No module between the coverage result and the mask
       write changed, and the coverage engine did not change. The handshakes keep their cycles
       (rows 59 to 63, 68).
     - none
     - No fault.
     - ``mask_latency_cycles`` 5 in every run, and ``throughput_pct`` 99.4 and 98.5 with
       ``one_slice_throughput_pct`` 96.5, at 0.889 and 0.833 ns.
   * - 72
     - The east budget at 0.833 ns, flat. ``m_axi_wready`` arrives 490 ps after the die's mean
       register clock (382.1 ps, a slice register), at 872.1 ps. Through the input buffer, the
       hold gate, a buffer tree, the multiplexer and two hold buffers (68.1 ps) it reaches
       ``m_axi_wdata[206]`` at 1114.1 ps. That flop's clock arrives at 325.1 ps with the
       early derate, so after 27 ps of uncertainty and 15.3 ps of setup the path is required
       by 1115.9 ps, which leaves +1.8 ps. The hold buffers answer the fast corner. There, for
       the top alone, the minimum input delay of 0 against a reference of 185.4 ps and data
       bits clocked at 228.9 ps ask 58.0 ps of path, and the logic gives about 40 ps.
       ``m_axi_wready``'s cone holds 116 hold buffers beside 526 registers, 532 logic cells
       and 49 buffers.
     - low
     - No fix needed for the release. Both grades pass (top +18.3 ps at SS in trial-1200-3,
       +21.2 ps on the copy's final extraction by the flow's timer, hold +9.9 ps) and the
       margin is listed. If a later layout misses, the hold floor is the lever. The same bit
       is both setup and hold critical, so only a stated minimum output delay of the fabric,
       given with its reason, would take most of the 68 ps back.
     - The own flat timing at 833 ps on the copy's layout (+1.8 ps, as in record 21). It is a
       timing figure of a layout, which a simulation without delays cannot show.
   * - 73
     - The west budget and the few gates. After the change ``prim_valid`` reaches 11
       registers (worst +99.8 ps at ``next_buffer``), ``prim_end`` 14 (+118.0 ps at
       ``link_slot[3]``, through a 4-bit decrement that synthesis built with ``prim_end`` as
       its borrow) and each ``prim_data`` bit its own flop (+189.1 ps), with hold +10.3 ps or
       more. ``m_axi_awready`` reaches 40 registers, the worst through six logic cells into
       ``m_axi_wvalid`` (+51.0 ps). No port reaches any of the 60 clock-gate enables.
     - none
     - No fault. The plan's tables of registers reached match the layout end for end.
     - The flow's timer on the copy's final extraction. The paths and their slack belong to
       the synthesized and placed netlist, which a simulation without delays cannot show.
   * - 74
     - Nothing holds the rule that no port reaches a clock-gate enable. The script written for
       this review finds 9 such paths on release 1.2's synthesized top (both readies into
       ``u_write_gate`` and the three beat gates, ``prim_valid`` into the link gate) and none
       on the new one. Release 1.2's worst one met 1.125 GHz by 13.3 ps, so a later change
       that brings a port back onto an enable would pass unnoticed until the period is short.
     - low
     - Added: ``make signoff-port-gates`` (``scripts/port_gates.py``) walks each ``m_axi_``
       and ``prim_`` input's cone in the top's netlist and fails on a clock-gate enable or on
       more than six logic cells before a register. It lists the 9 paths on release 1.2's
       synthesized top and none on release 2.0's; ``make test`` shows it refusing a bad
       netlist. It came after the release commit, so it runs beside ``make signoff-own``.
     - ``make signoff-port-gates`` on run release-6's final netlist (record 23). The rule is
       about the netlist's structure, which a simulation of the design's function cannot
       show.
   * - 75
     - Clock and data activity. In ``test=workload``, the run that gives the activity for
       power, the changed registers clock 700.6 bits a cycle against 648.6. The beat slots now
       take every block beat (74.6 against 0), and the strobe register is 56 flops smaller.
       With the fabric stalling (``test=random``) the AW and W registers clock 554 bits a cycle
       against 306, and while no write is loaded 554 against 0. In ``test=latency`` the link
       register clocks 63.9 bits a cycle against 18.1. Once the last write has gone, the W
       register takes a formatted word already sent, so the east outputs switch once more.
       The interfaces' "the next write's value" fits only while a write waits.
     - low
     - The plan now gives the write master's clocking beside the link register's, and the
       interfaces say the registers take the next candidate's value.
     - Counted on the compared copy in ``test=workload``, ``test=random`` and
       ``test=latency``. The counts compare two RTL versions and read internal clock enables,
       which a bench of one design at its ports cannot hold. The power run takes the
       workload run's activity of the current RTL.
   * - 76
     - Cells and flops. Synthesis at 833 ps gives the top 23,107 cells and 8,145 registers
       against 22,597 and 8,212 for release 1.2's RTL, 510 cells more and 67 registers fewer,
       29,340.0 um2 against 29,300.6. The placed top's area is 50,084 um2 against 49,991 in
       trial-1200-1. The 116 hold buffers of row 72 are part of the growth.
     - none
     - No fault. The top stays far under its ceiling of 44,200 cells. The census should name
       the hold buffers on the write port as a cause.
     - Synthesis of both RTL versions on the copy. The census was not run. Cell and flop
       counts come from synthesis, which a bench cannot show.

Review of release 2.0
=====================

A reading of release 2.0 (run release-6: the README, records 20 to 23, the census tables, the
constraints, the four configurations and the layout picture) raised rows 77 to 80, and a reading
of the plan's section on release 2.1 before its work raised rows 81 to 84, each of which changed
that section. No flow was run for either reading. Release 2.1 answers them; the runs named are
record 24's trials and run release-7 (record 25).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 77
     - Release 2.0 is not one commit: its layout and recorded runs are 1550904's, the binner's
       recorded and release-bar runs took f1d9822's ``binner.toml``, and ``binner_1200`` never
       finished under the release bars. A clean build of 1550904 gives the binner's figures from
       the wrong slice report (306.4 mW).
     - serious
     - Release 2.1 is built and judged from one commit (33afd32): ``make signoff
       SIGNOFF_ARGS=--record``, then all four configurations under ``--release`` side by side,
       each with its own ``--out``. The README's row for 2.0 says what 1550904 lacks.
     - Run release-7 (record 25).
   * - 78
     - The top's hold buffers tripled against release 1.1 (928 to 2,777, 9.4% of its cells;
       106,204 placed cells against about 104,000), on five kinds of path, and record 23 named a
       cause (capturing registers clocked late) without trying a fix.
     - serious
     - Measured by class (``make skew-top``, record 24): the tree's own skew was small, and 2,192
       of the buffers came from the route stage's repair on global-route estimates that read the
       leaf clocks about 40 ps late and unevenly. The top's stages now read the kit's extraction
       rules, so their estimates foretell extraction; each SRAM gets a stated lead; the
       AXI4-Lite capture registers hang a level higher. 770 hold buffers at the top, 104,059
       placed cells in all.
     - Record 24 (trials A to D, each class before and after), run release-7's ``make
       census-top`` and ``make skew-top`` (record 25).
   * - 79
     - The top's hold held +1.1 ps at FF in shift mode, which the flow's repair read about 9 ps
       better: the repair's margin was set against the flow's extraction, not against its gap to
       the sign-off.
     - serious
     - ``make hold-gap-top`` (``scripts/hold_gap.py``) sets the ends that a sign-off run lists at
       FF in each mode against the flow's slack at the same ends; the gap was 6.0, 6.7 and 3.3
       ps on three trial layouts. The margin is 11 ps, stated in the plan with the gap.
     - Record 24 (trials A, C, D), run release-7's gap at both grades (record 25).
   * - 80
     - Seeded DRC draws covered 64 of the slice's 108 windows and 203 of the top's 736, the
       slice's row 0 was never drawn, and the draws' window streams filled the disk, which ended
       a release-bar run.
     - serious
     - Draws ran only on run release-7's layouts, on cores that the release's runs left free, and
       each draw's folder was removed once ``scripts/drc_windows.py --ledger`` had counted it
       (``make drc-draw`` holds the steps). The windows that the sampling never reached are
       listed by window in record 25 and named in the README with the count of draws.
     - Record 25: 12 slice draws, 76 of 108 windows (the count had stopped falling); 23 top
       draws, 583 of 736 (still falling by 6 to 11 a draw when stopped); every draw passed.
   * - 81
     - Balancing the staging and queue SRAMs against their writers leaves every write pin about
       20 ps short: at equal latency a pin sees 33 to 41 ps of clock-to-output against 50 ps of
       hold and 8 ps of uncertainty. The staging SRAMs' address and enable also take the write
       master's read requests.
     - serious
     - A stated lead, not a balance: each SRAM hangs the fewest levels above its nearest leaf
       that give 35 ps at FF over the mean of every register that writes it, both launch groups
       counted; bounded below by the writes' hold at FF and above by their setup at SS (the
       plan's table). The read requests are in no skew group.
     - Run release-7: leads 40.8 to 47.1 ps at FF, write hold +27.9 ps or more at FF in the
       flow, one hold buffer on each SRAM class (records 24, 25).
   * - 82
     - Delaying the ``ctrl_clk`` tree as a whole by the 20 to 30 ps that the crossings' buffers
       cover takes ``s_axil_wdata`` hold in shift to about -20 ps, and the reverse crossing loses
       as much, since the tree script puts equal chains on both mux legs.
     - serious
     - No branch of the control tree was delayed and neither mux leg changed. With estimates that
       foretell extraction the crossings read -9 ps of skew at FF and keep 19 buffers. The
       AXI4-Lite capture registers hang one level higher, which gains hold on those inputs in
       both modes.
     - Run release-7: crossing skew at FF and SS in both modes and both directions (record 25).
   * - 83
     - Skew groups inside the write master would pull the W registers earlier, but they capture
       the worst setup path (``m_axi_wready`` into ``m_axi_wdata``, +2.6 ps flat at 0.833 ns),
       and one buffer's advance gives about -24 ps flat.
     - serious
     - The AW and W registers keep their latency and no skew is set in the master. Delaying the
       beat slots' gated branches was tried (trial B) and put 146 buffers on the staging SRAMs'
       reads, so it was left out; the ``prim_`` branches were left as they are (the plan gives
       the reason).
     - Record 24 (trial B); run release-7's flat timing at 0.833 ns (record 25).
   * - 84
     - A hold margin equal to the measured gap (9 ps) leaves about +0.1 ps against a bar of
       +1.1 ps, the gap moved from 2.7 to 9 ps over three layouts, and a 3 ps setup allowance on
       +2.6 ps flat permits a negative figure.
     - serious
     - The margin is 11 ps: at least 10 ps and at least the largest gap seen (6.7 ps) plus
       1.1 ps, and measured again on the release's layout. No setup figure may fall by more than
       3 ps or below zero; the setup margins are 15 and 12 ps.
     - Run release-7 against release 2.0, every figure (record 25).

Review of release 2.1
=====================

A reading of release 2.1 (run release-7: the README, records 24 and 25 with the release's
excerpt, the top's tree, route and hook scripts, the measuring scripts, the constraints' port
budgets, rows 77 to 84 and the layout picture) raised rows 85 to 88. No flow was run for it.
Release 2.2 answers them with the bench and the measuring scripts, and row 89 is the bench case
that the answer to row 85 found failing. The runs named are the reference rebuild of release
2.1's commit and run release-8 (record 26).

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 85
     - About twenty rows of this table are covered by a copy of the bench or of the RTL, or by a
       simulation of a copy: the monitors of the buffer turn, the tile-count blocks and walk
       lengths, the control reset that cuts a write of 1 to STATUS[3] and the two resets
       applied apart (rows 44, 45 and 53), the write port's profiles, error responses in a
       stall, traffic after the limit of 16 frees and ENABLE cleared at a frame's start (rows 59
       to 69), random eight-tile blocks from a whole anti-diagonal and the entry queue's
       alternating-bank rate. A later RTL change could break any of them with CI green.
     - serious
     - Each case is now a phase of one of the twelve runs, and a list monitor that every run
       carries holds the walk, chunk and list rules at the write port and the macro pins; each
       new check was seen to fail on a copy with a fault put in by hand. The specification's
       reset rules are tabled against the runs. Rows whose cover is a side-by-side comparison
       of two RTL versions, a synthesis or layout trial, or a signal inside the design say so.
       No extra bench was needed: the twelve runs take about 12 s, against 8 s before.
     - Junglefowl-TE testbench (every section); the rows named, each of which now names its
       run and phase; run release-8's bench at both grades, where ``test=diagonal`` is a listed
       miss (row 89, record 26).
   * - 86
     - ``make hold-gap-top`` compares the flow's and the sign-off's hold at FF only, while the
       top's worst hold, +8.6 ps (``prim_data`` into ``link_data[210]``), is at SS.
     - medium
     - The script also reads the flow's per-end hold at SS, which the skew measurement already
       writes one corner a session, and compares it with the sign-off's SS reports in both
       modes. On release 2.1's layout the gap is 3.3 ps at FF and 6.0 ps at SS in functional
       mode (2.8 and 5.6 ps in shift), all on ``link_data[210]``, under the margin of 11 ps.
     - ``make hold-gap-top`` on the reference rebuild of release 2.1 and in run release-8 at
       both grades; ``make test-hold-gap`` refuses a bad SS input.
   * - 87
     - The README says that the command's sampling never reaches the slice's west and south
       edges. Twelve draws show that those windows were not drawn, not that they cannot be, and
       the command's draw is weighted, not uniform.
     - low
     - The README and record 26 give what the command states (36 windows or a fifth, whichever
       is more, and other draws by seed) and what its code, read and not changed, does: each
       window weighs its signal-wire shapes in the level's own DEF. ``make drc-contents`` lists
       what each window holds. The slice's 32 never-drawn windows hold 21 cells and 4.7% of its
       signal wire, mostly SRAMs and fill rows, and each lies wholly or 97 to 99% inside a top
       window drawn over a slice copy. The top's 153 hold its straps over the slices, the
       keep-out and fill rows.
     - ``make drc-contents`` on the reference rebuild of release 2.1 against run release-7's
       ledgers; four seeded top draws on run release-8's layouts, which took 26 of the 153
       (record 26).
   * - 88
     - The ``prim_`` inputs keep 291 hold buffers because their minimum input delay of 0 ps
       counts from the registers' mean arrival, a bound that no neighbour's register gives, and
       the integration notes do not state it as the contract.
     - low
     - An observation for a later timing job on both units. The integration notes (section
       Port budgets) now state the minimum delays of 0 as the hold contract and what a minimum
       taken from the clip-and-cull unit's clock-to-output would save. The constraints are
       unchanged.
     - Reading.
   * - 89
     - Blocks of eight tiles drawn at random from a whole anti-diagonal of one slice read 94.4%
       of the bound on slice 0 (slices 1 to 3: 96.0, 95.2 and 95.7%), under the 95% that
       ``test=diagonal`` holds them to. A random draw puts four to six of a block's tiles in one
       head bank in 34 to 82 of each frame's 128 blocks, where eight consecutive tiles put at
       most three, and those walks take 10 to 12 edges, so the next block of their buffer
       waits.
     - medium
     - Open. No RTL change was made: a walk reads and writes back each tile's head through its
       bank's single port, so a bank holding five or six of a block's tiles sets the walk's
       length whatever the issue order, and a bank rule that balances whole anti-diagonals, or
       a change to the buffers, is an architectural change to the slice and the top. The run
       stands in tb/pending, and with it the coverage and mutants checks, which need every run
       to pass.
     - ``test=diagonal`` (``one_slice_drawn_throughput_pct``), a listed miss at both grades in
       run release-8 (record 26).

Review of release 2.2
=====================

Rows 90 to 96 come from a reading of release 2.2 that worked the top's allocator, write port,
reset outputs and flat timing, and the documents, through concrete cases. Release 2.3 answers
them. Rows 97 to 100 come from a review of release 2.3's changes, made without a part in them,
that worked them through concrete cases and short simulations of a copy; it found no fault in the
RTL. The runs named are run release-9 (record 27) and the bench on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 90
     - POOL_BASE 0x3FFFF0, POOL_LIMIT 0x3FFFFF (16 chunks), one frame whose tile needs a fifth
       chunk after the 16 reserves: the allocator's 22-bit next index wraps to 0 on the grant of
       0x3FFFFF, the next cycle's check reads 0 <= limit as true, and the request is granted the
       null chunk 0, then 1, 2 and so on. The frame ends with a head entry naming chunk 0, and a
       frame that uses exactly the 16 reserves leaves POOL_NEXT at 0x10.
     - serious
     - A flag set on the grant of 0x3FFFFF keeps the pool empty until the next frame start: the
       request waits with POOL_EMPTY set. The register table says that POOL_NEXT reads 0 from
       that grant.
     - ``test=pool``, frames on the last 16 chunk indices (fail on release 2.2's RTL); run
       release-9.
   * - 91
     - A frame of the marker alone with each response taken 14 or 15 edges after its write's
       handshakes: the master freed a response's place two edges after its handshake, so 16
       writes took L + 3 cycles, 4,352 cycles for the 4,096 heads at 14 (94.1%) and 4,606 at 15
       (88.9%), against the plan's one write a cycle for answers within 16 cycles.
     - medium
     - The limit counts the registered response and the one taken at the current edge, so write
       n + 16 loads at the edge that takes write n's response. The plan and the interfaces say
       that the time counts from the address handshake, up to 15 cycles.
     - ``test=frame_end``, head table rates at 14 and 15 edges (fail on release 2.2's RTL);
       run release-9.
   * - 92
     - A frame with ``m_axi_awready`` held low and ``rst_n`` falling between two edges:
       ``m_axi_awvalid`` stays 1 at the first to fifth edges with the pin low; ``s_axil_bvalid``
       or ``s_axil_rvalid`` held by a host stays 1 at the first ``ctrl_clk`` edge of a control
       reset. AMBA AXI and ACE Protocol Specification, section A3.1.2, wants the valids low
       during reset, which may be asserted asynchronously.
     - medium
     - The four valids are gated by their reset pins, and the pin-to-pin path is bounded at
       444 ps with its reason in the constraints. The interfaces, the plan and the integration
       notes state the new reset behaviour.
     - The monitor of valids in reset in every run, and its directed resets over held writes and
       responses in ``test=axi_reset`` (fail on release 2.2's RTL); run release-9.
   * - 93
     - Flat timing reads only the top's constraints, whose typical-only set named the top's
       SRAMs alone, so the slices' mask and head SRAMs took 5% there, not the specification's
       10%, and paths from them read about 11 ps better than in the slice's own sign-off.
     - medium
     - The top's constraints derate the slices' SRAMs by 10% where they are loaded; the set is
       empty in the top's own runs. On release 2.3's layout the worst setup from them reads
       94.3 ps at 0.833 ns against 105.2 ps with the old constraints.
     - ``make signoff-flat-timing`` in run release-9; record 27.
   * - 94
     - The interfaces and the plan said that a pool with fewer than 16 chunks to spare can set
       POOL_EMPTY near the frame's end but the frame ends normally. With 40 touched tiles in one
       slice and a pool of the frame's chunks plus 8 or 10, the three idle slices hold 12 chunks
       in their reserves and the busy slice's walk waits for a chunk, so the frame needs an
       extension.
     - medium
     - Both documents now say that a pool must hold the frame's chunks plus 16, and that with
       fewer the frame waits for an extension as on exhaustion.
     - Reading.
   * - 95
     - The listed miss of the drawn anti-diagonal frames named no configuration, and its 94.4%
       is of 1,024 tiles a slice. At 768 tiles a slice the same frames read less.
     - low
     - The README and the testbench documentation name the configuration and say how a block's
       tiles are drawn. Run diag768-1 read 92.5 to 93.8% drawn and 94.9 to 96.2% consecutive at
       768 tiles, so slice 3's consecutive frame also missed 95% there. With the three-bank rule
       of Junglefowl-TE binner, section Head banks (09217ec), ``test=diagonal`` at 768 reads
       96.2 to 96.3% consecutive and 94.6 to 95.0% drawn, and ``test=anti_diagonal`` 96.0% at
       its lowest frame. The README gives these figures.
     - Run diag768-1 (record 27); runs tb36b-test and tb36b-diag768 (record 28).
   * - 96
     - The interfaces gave no figure for the head entry of an untouched tile, WRITE_ERROR against
       its clear by edge, the live limit after a frame, FRAME_DONE after the last response, the
       first transfer after a frame's start, INIT_BUSY and ``m_axi_bready`` after ``rst_n``
       rises, or when ``test_mode`` may change; the plan's response time named no event.
     - low
     - Each is stated where a reader looks (record 27 names the probe that counted the edges).
     - Reading; a probe on release 2.2's bench for the counts.
   * - 97
     - The four-state runs of ``test=resets`` and ``test=axi_reset`` stop on the host's port
       check (``s_axil_rvalid with no read owed data``, first at cycle 10,381 of
       ``test=axi_reset``). Traced at the port: a reset that ends on a ``clk`` edge that is a
       falling ``ctrl_clk`` edge lets the host's read task raise ``arvalid`` in the time step at
       which the host's falling-edge counter samples it, so the counter misses a read that the
       register block takes and answers.
     - medium
     - Open. A fault of the bench, not of the design; the two-state runs that the sign-off uses
       pass. A copy that starts the read at the next rising edge passed that phase and failed
       at the next such read, so the host's tasks, or its counters, need to move to the rising
       edge together. The testbench documentation lists it.
     - Four-state runs of ``test=axi_reset`` on the release's RTL and bench.
   * - 98
     - The README said that a write taken by the register port and cut by its reset before the
       response is not reached, while ``test=ctrl_reset`` now reaches a presented response cut
       (two cuts) with BREADY held.
     - low
     - The README says that such a write always acts first and that its response can be lost,
       which the run reaches.
     - ``test=ctrl_reset`` (9, 12, 13, 2 and 7 cuts by class).
   * - 99
     - The testbench documentation said that the fabric, host and source models hold the valids at
       0 in reset, while since the valids monitor they hold only the readies, ``m_axi_bready``
       and ``irq``.
     - low
     - The paragraph says which model holds which output.
     - Reading.
   * - 100
     - POOL_BASE 0x3FFFF0, POOL_LIMIT 0x3FFFFF and a tile that needs a fifth chunk: the live
       limit is already 0x3FFFFF, so the driver's step 2 (extend above the live limit) cannot be
       taken, and step 4 loops with ``irq`` high.
     - low
     - The interfaces say that once chunk 0x3FFFFF has been granted no extension is possible and
       only a core reset ends the frame, and that software leaves room for its extensions.
     - ``test=pool``, the frame that needs a fifth chunk, ended by a core reset.

Review of the three-bank rule
=============================

The change of the 768-tile head-bank rule from idx mod 3 at address idx / 3 to
(ty + 2 (q / 4)) mod 3 at address 16 (ty / 3) + q (09217ec), with ``test=anti_diagonal``,
``make bench-768``, the bench's cycle-exact 95% goals and the documents, was read against the
requirements and the plan's sections Memories, Head banks and Lists and the walk. The walker's
index function of 0e9b5cb and of the change was listed for every bank and address in simulation
at three and four banks, the slice was synthesized from both commits at both sizes, ``make
bench-768`` and the bench at 1,024 tiles were run, and four bad inputs were tried. The review did
not run the twelve runs at 768 tiles or CI.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - no.
     - case
     - severity
     - disposition
     - shown by
   * - 101
     - The index function at 768 tiles must map the 3 x 256 banks and addresses one to one onto
       the local indices, at the stated bank and address, and the 1,024-tile function must stay
       as it was.
     - none
     - No fault. Both 768-tile functions are one to one, the new one at the stated rule, and
       the 1,024-tile tables of both commits are equal.
     - the listing; synthesis of the slice at 1,024 tiles gives the same netlist from both
       commits (record 28); the list monitor in ``make bench-768``
   * - 102
     - Every user of a bank, address or index in the slice at 768 tiles: finders and clears,
       issue, retry, flush, head initialisation, the mask bank and address, the head word.
     - none
     - No fault. All go through the index function, the row reaches 47 in six bits and the bank
       sum 5 in three, and the update path uses the local index only. The flush order changes,
       which the interfaces leave free.
     - reading; ``make bench-768``
   * - 103
     - Eight consecutive quads of a row at 768 tiles put four in one bank and walk in 10 edges,
       against 9 under the first rule, and no bench frame at 768 has such blocks.
     - low
     - Stated in Junglefowl-TE binner, section Head banks, and in the README's item on the
       768-tile configuration. Not measured.
     - ``python3 model/check_model.py --bank-rules``
   * - 104
     - The plan said that from most starting banks a window rated at 9 edges walks in 8. Such
       windows walk in 9 from two of the four starting banks at 1,024 tiles and from two of the
       three at 768.
     - low
     - Fixed in section Head banks.
     - a count over every window and starting bank with the model's walk
   * - 105
     - ``test=latency`` holds main-diagonal walks to 8 edges, the 1,024-tile figure, so it
       fails at 768 tiles on walks of 9, which the specification allows there. ``make test``
       does not run it at 768.
     - low
     - Open, a fault of the bench at 768 tiles. The README and the testbench documentation list
       it.
     - run tb768-after (record 28)
   * - 106
     - Figures without their run or with a stale one: the README's one-slice anti-diagonal cell,
       row 95, the testbench documentation's count of starting banks, and the excerpts named in
       record 28.
     - low
     - Fixed.
     - reading
   * - 107
     - The new run must fail on a bad input.
     - none
     - No fault. The old rule in the RTL copy fails at the list monitor's first flush, the old
       rule in the RTL and the monitor fails the walk check in all 16 frames, a missing case file
       and a missing RTL folder fail the run and the build.
     - scratch runs of ``make bench-768``
