Release 2.3: the mended top, run release-9
==========================================

Release 2.3 mends three faults of the top's RTL and one weakened check of its constraints, and
lays the top out again. The slice's RTL, constraints and layout are release 2.2's. The release was
built and judged from one commit, 9d78849. It is not signed off: the bench's drawn anti-diagonal
frames still read 94.4% (design review row 89), so every configuration ends SIGNOFF OPEN on that
run alone, as in release 2.2.

The faults and their cases
--------------------------

The cases were written from the specification by someone other than the RTL's author, in the
fitting runs of the bench. Each failed on release 2.2's RTL and passes on the mended one, in
``tb/run_bench.sh`` (11 runs pass and ``diagonal`` is its listed miss, at 0.889 and 0.833 ns and
with ``BENCH_SEED=1``) and, for the new phases, in a four-state run of the simulator.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - fault of release 2.2
     - cause and mend
     - case
     - on release 2.2's RTL
   * - chunk 0, then 1, 2 and so on, granted after index 0x3FFFFF
     - the 22-bit next index wrapped to 0, and the next cycle's check read 0 <= limit as
       true; a flag set on the grant of 0x3FFFFF keeps the pool empty until the next frame
       start (ff582a8)
     - ``test=pool``, POOL_BASE 0x3FFFF0 and POOL_LIMIT 0x3FFFFF: a frame that uses every
       reserve, a frame that needs a fifth chunk, ended by a core reset, and the frame again on
       the usual pool
     - STATUS 0x008 and POOL_NEXT 0x10 after the first; chunk 0 written outside the pool, the
       walk not held (649 writes 400 cycles after the marker), POOL_NEXT 5 and ``irq`` low in
       the second
   * - one write a cycle only for responses within 13 edges of their writes
     - a response was counted two edges after its handshake, and the limit looked at neither;
       it now counts the registered response and the one taken at the current edge (9b13811)
     - ``test=frame_end``: the marker alone's 4,096 head writes, the first half answered 14
       edges and the rest 15 edges after each write
     - 2,176 cycles for 2,048 writes at 14 edges (94.1%), 2,303 at 15 (88.9%), 4,479 for the
       table; a scratch run at 12 and 13 edges read full rate
   * - AXI valid outputs high into reset
     - the valids fell only when the synchronized reset reached them; they are now ANDed with
       their reset pin, and the pin-to-pin path has a bound of 444 ps (2306def)
     - a monitor of the four valids at every edge of every reset in every run, directed resets
       of 8 to 20 cycles over writes held on AW, W or both and of 12 ``ctrl_clk`` cycles over
       held BVALID and RVALID in ``test=axi_reset``, and a sweep with BREADY held in
       ``test=ctrl_reset``
     - ``m_axi_awvalid`` or ``m_axi_wvalid`` high at 4 of the 8 edges of each core reset that
       cut a write, ``s_axil_bvalid`` or ``s_axil_rvalid`` at 3 or 4 of 8; in four states also at
       power-up

The mended write master also raised the bench's write rates. In the sign-off's bench check
(runs/signoff.csv, run release-8 against run release-9) the always-ready profile reads 96.6%
against 100.0%, with 73 against 513 writes in a row, the profile with responses 17 to 35 cycles
late 46.6% against 49.5%, the error profiles at full readiness 97.6 and 97.0% against 100.0%, and
the writes after the limit of 16 rise from 172 to 262 in ``test=random`` and from 692 to 982 in
``test=frame_end``. The other profiles move by 2 points or less.

The mended valids broke one existing check: ``test=ctrl_reset`` required a control reset that cuts
a presented response, which cannot happen once BVALID falls with the pin and the host takes every
response at once. Its fourth sweep now holds BREADY low for two cycles; the five classes read 9,
12, 13, 2 and 7 cuts. The fabric's and host's own reset checks had allowed the valids five edges;
they keep that rule for the readies, ``m_axi_bready`` and ``irq`` only.

The weakened check: flat timing read only the top's constraints, whose typical-only set named the
top's SRAMs alone, so the slices' mask and head SRAMs took the plain 5% there. The top's
constraints now give them 10% where they are loaded (d50484a). On run release-9's layout the
worst setup launched from them reads 94.3 ps at 0.833 ns with the new constraints and 105.2 ps
with release 2.2's, and the worst hold from them 147.0 against 157.9 ps (a scratch session of the
flat netlists with each set of constraints). The design's worst flat path is the top's
``m_axi_wready`` into the W registers, which the derate does not touch.

Layout trials
-------------

The top was laid out again from synthesis with the committed flow, since the new netlist moves
placement and the tree; the slice's final DEF equals release 2.2's (efdc4c2c7649). All trials ran
at the flow's 0.833 ns with 8 threads. The sign-off figures are ``signoff run
signoff/binner_1200.toml --only slack``, the flat ones ``make signoff-flat-timing`` at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 18 12 12

   * - trial
     - hold buffers
     - flow setup
     - ``binner_1200`` setup / hold
     - flat setup
     - flat hold
   * - A: the mended RTL and constraints, release 2.2's flow
     - not counted
     - -0.3 ps
     - +11.6 / +9.1 ps
     - +4.2 ps
     - +10.9 ps
   * - B: A, with the ECO's hold repair keeping 12 ps of setup (40a5f56)
     - 1,095
     - +14.3 ps
     - +23.2 / +9.1 ps
     - +18.9 ps
     - +10.9 ps
   * - C: B, with the step registers' clock gate one level up
     - 1,069
     - +18.3 ps
     - +24.5 / +9.5 ps
     - +19.8 ps
     - +10.9 ps
   * - D: C, with the slice pins judged at FF as well, within 6 ps
     - as C
     - as C
     - as C
     - as C
     - as C
   * - E: C, with the slices at least 5 ps behind at both corners (3818372), the release
     - 904
     - +18.5 ps
     - +24.2 / +9.2 ps
     - +5.5 ps
     - +10.9 ps
   * - F: E, with the tree and route stages' hold repair keeping 15 ps of setup
     - 915
     - +11.3 ps
     - not run
     - -1.5 ps
     - not run

Trial A's ECO stage put 41 hold buffers on 58 ends between 7.3 and 11 ps, among them on the
``m_axi_wready`` trunk and at the W registers' data pins, and that input's paths into the W
registers, the worst setup paths, kept 6.3 ps in the flow. In B the hold repair keeps the stage's
12 ps setup margin. B's 1,095 hold buffers stood over the target of 1,000 (release 2.1: 770), and
two classes made the difference against release 2.1's census: the coverage engine's own paths
(203 against 20) and the slices into the entry merge (76 against 0).

- The coverage engine's step registers copy the s2 stage's with no logic between, each behind
  its own clock gate, and at FF the step branch came 2.5 ps after the s2 branch (late means
  212.7 and 210.2 ps; release 2.1: 0.9 ps before). About 180 of the 203 buffers were on those
  copies (s2_a96 to st_a96 64, s2_a to st_a 47, s2_b to st_b 41 and smaller groups). In C the step gate hangs one
  level higher: the step registers arrive 22.5 ps before the s2 stage at FF, and the class keeps
  55 to 62 buffers.
- The slices launch into the entry merge through short paths, whose setup has 486 ps or more at
  0.833 ns. The slice pins were balanced within 6 ps at SS on the tree stage's estimates, and
  took no buffer; at FF the slices' registers came 2.7 to 7.0 ps ahead of the entry merge's
  (release 2.1's pins had taken one buffer, with its slices 10 ps behind at FF). Judged at FF as
  well (D), the estimates read the slices 1.8 to 4.9 ps behind, so again no buffer was added. In
  E each pin takes buffers until its slice is at least 5 ps behind at both corners: one buffer
  each, 29.3 to 32.8 ps behind at SS and 19.8 to 23.2 ps at FF on the estimates. The class needs
  no buffer; the ``prim_`` inputs rose from 309 to 367 by the tree's new shape.

E's slices are later, and flat timing counts the port budgets from the mean clock arrival over
all registers, slices' included, so the ``m_axi_wready`` path into the W registers keeps 5.5 ps
flat against +24.2 ps in the top's own sign-off, which counts from the top's registers. F tried to
keep setup in the tree and route stages' hold repair as in the ECO, and lost flat setup (-1.5 ps),
so it is not taken. E is the release.

Run release-9
-------------

A clean checkout of 9d78849 in a build folder of its own, the flow on 8 threads and every
sign-off run on the build of that checkout:

- ``make gds-top``, 11:29 to 11:34. The slice's final DEF equals release 2.2's (efdc4c2c7649,
  md5) and its netlist too; the top's final DEF (0e9d8958377c) equals trial E's, laid out in
  another checkout of the same flow from the same sources.
- ``make signoff SIGNOFF_ARGS=--record``, 11:34 to 13:07: ``bin_slice``, ``bin_slice_1200``,
  ``binner`` and ``binner_1200`` recorded, each with 8 cores and one at a time, then ``make
  signoff-own`` at 889 and 833 ps, ``make skew-top`` and ``make hold-gap-top`` against both
  grades' runs.
- ``signoff run signoff/NAME.toml --release`` for the four configurations side by side, each with
  its own ``--out`` (the slices with 3 cores each, the tops with 4), 13:07 to 14:07.
- ``make handoff``, 14:07 to 15:06: read-back PASS (0 failures) with each grade's SDC, and the
  manifest names 9d78849, with runs/signoff.csv, which the recorded runs had written, the one
  tracked file that differs. ``make doc-tables DOCS_RUN="run release-9"``, ``make census-top`` and
  ``make gds-image-top`` ran beside it; four seeded DRC draws of the top too (below).

Every configuration ends SIGNOFF OPEN when recorded and SIGNOFF FAIL under the release bars, on
the same items alone: ``test=diagonal``'s listed miss in bench and gate simulation, and coverage
and mutants, which need every run to pass; the tops' levels check is open on the slices' OPEN
reports. 24 checks pass at the slices and 25 at the tops when recorded, 25 and 26 under the
release bars, whose record checks are within bounds (48 and 49 items).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.2 (run release-8)
     - release 2.3, 1.125 GHz
     - release 2.3, 1.2 GHz
   * - slice setup / hold
     - +92.9 / +57.3, +10.0 ps
     - +92.9 / +10.0 ps
     - +57.3 / +10.0 ps
   * - top setup
     - +80.1 / +24.1 ps
     - +80.2 ps
     - +24.2 ps
   * - top hold (worst corner and mode)
     - +8.6 ps (SS)
     - +9.2 ps (FF, shift)
     - +9.2 ps (FF, shift)
   * - top shift setup (SS)
     - +0.35 ns
     - +0.17 ns (the reset pins' bound to the gated valids)
     - the same
   * - flat setup / hold
     - +70.8 / +14.8 ps; +10.9 ps
     - +61.5 / +10.9 ps
     - +5.5 / +10.9 ps
   * - own checks
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - power, slice / top with slices (TT)
     - 62.9 / 289.7 mW; 67.1 / 308.9 mW
     - 62.9 / 289.6 mW
     - 67.1 / 308.8 mW
   * - static drop, both levels
     - 2.14%, 2.28%
     - 2.14%
     - 2.28%
   * - hold gap, largest at FF / SS
     - 3.3 / 6.0 ps
     - 5.0 / 7.1 ps
     - the same
   * - top: synthesized, placed cells, hold buffers
     - 23,093, 27,439, 770
     - 23,053, 27,230, 904
     - the same layout
   * - placed cells in all
     - 104,059
     - 103,850
     - the same
   * - top SLVT share
     - 6.6%
     - 9.6%
     - the same
   * - equivalence points on random cycles
     - 102 of 26,007
     - 107 of 26,010
     - the same

The top's worst setup end at both grades is ``m_axi_wready`` into the W registers; flat timing
reads it 18.7 ps lower at 0.833 ns, since it counts the port budget from the mean over the
slices' registers too, which now lag. The top's worst hold end is ``block_count[27]`` into
``head_base[27]`` at FF in shift (+9.2 ps). The hold gap is largest on ``u_reg_block.irq`` at
FF in shift (5.0 ps) and ``link_data[246]`` at SS (7.1 ps), within the margin of 11 ps. The clock
report of the final database puts the slices' registers 7.6 ps (SS) and 6.8 ps (FF) ahead of the
top's port registers by the slices' views, and the ``ctrl_clk`` registers 15.2 and 12.7 ps after
the ``clk`` registers. The bench's figures are release 2.2's where the design did not change
them (99.4% workload, 96.5% one-slice consecutive, 94.4% drawn, mask latency 5); the new head
table rates read 100.0% at 1, 14 and 15 edges.

Coverage and mutants
--------------------

They cannot run on the release's bench while ``test=diagonal`` fails. As for release 2.2, they
ran on a copy of 9d78849 whose only changes are that case's bar (94% in place of 95%) and an
empty tb/pending, with ``signoff run signoff/NAME.toml --only coverage,mutants`` at the release's
draw:

=============================  ====================  ====================
Check                          release 2.2's bench   release 2.3
=============================  ====================  ====================
``binner`` lines               1027 of 1029          1030 of 1032
``binner`` branches            508 of 509            508 of 509
``bin_slice`` lines            240 of 240            240 of 240
``bin_slice`` branches         125 of 125            125 of 125
``binner``, release draw       29 of 30, 20 of 20    29 of 30, 20 of 20
``bin_slice``, release draw    27 of 30, 19 of 20    27 of 30, 19 of 20
=============================  ====================  ====================

The lines and branches not reached are the frame state's default arm in ``frame_control``, as
before. The binner's survivor is ``u_slice0.busy`` stuck at 0, the slice's are ``walk_buffer`` in
``buffer_busy``, the stage-2 term of ``pipeline_empty``, the reserve's expected count bit 0 and
``flush_pending`` in ``flush_busy``, all tabled with their reasons in Junglefowl-TE testbench,
section Mutant survivors. Seeds 2 and 3 were not run for this release.

Other measurements
------------------

- Run diag768-1: a scratch copy of the release 2.2 sources with ``TILES_PER_SLICE`` 768 in
  ``rtl/binner_config.vh``, its case files written again by ``python3 model/gen_cases.py``, and
  ``BENCH_TESTS=diagonal tb/run_bench.sh``. The slice RTL is the same in release 2.3. The frames
  of eight consecutive tiles read 95.4, 96.2, 95.7 and 94.9% on slices 0 to 3, the drawn frames
  93.8, 92.8, 92.5 and 93.5%, with walks of up to 14 edges; at 1,024 tiles the same case reads
  96.5% and 94.4% at the lowest slice.
- Cycle counts stated in Junglefowl-TE interfaces: a scratch probe added to the workload run of a
  copy of d50484a (the mended RTL, release 2.2's bench) counted FRAME_DONE at the ninth ``clk``
  edge after the edge that takes the last write response, the first transfer accepted at the
  first edge after the frame's start edge, and, counting the first edge after ``rst_n`` rises as
  edge 1, ``m_axi_bready`` high from edge 4 and INIT_BUSY low from edge 264. A review probe on
  9d78849 found the same counts (FRAME_DONE in every frame of six runs), and WRITE_ERROR set two
  edges after each error response's handshake in all 48 rounds of ``test=random``.
- Four-state runs of the simulator: the new phases pass; ``test=resets`` and ``test=axi_reset``
  stop on the host's own race (design review row 97), on release 2.2's bench and RTL as here.

Not run or not checked
----------------------

- Crosstalk is not analysed; the SRAM views are typical only, so every figure through an SRAM,
  the power and the drop are estimates.
- DRC is sampled. The four runs of the top (recorded and under the release bars, at both
  grades) all drew the same 148 of its 736 windows, and all passed; the new top's other 588
  windows are not checked. Four seeded draws of the top (seeds 41 to 44, ``make drc-draw``,
  2 cores each) started beside the hand-off at 14:09 had not finished at 14:57 and were stopped
  to end the session's runs in time, so none is counted. The slice's layout equals release 2.1's,
  so its ledger of records 25 and 26 (76 of 108 windows drawn) still stands.
- ``make equiv-top`` was not run; the sign-off's equivalence check passed in every run.
