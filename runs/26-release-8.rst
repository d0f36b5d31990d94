Release 2.2: the review's cases in the bench, run release-8
===========================================================

Release 2.2 is release 2.1's RTL, constraints, flow and layout with a bench that holds the cases
the design reviews had run only on copies of the bench or the RTL (design review row 85). It was
built and judged from one commit, 1f7cedd. One new case fails on the RTL, so the release is not
signed off: every configuration ends SIGNOFF OPEN on that case, and the release bars refuse it.

The cases and where they are
----------------------------

Every case is a phase of one of the twelve runs, or a rule of the list monitor that every run
carries. No extra bench was needed. Junglefowl-TE testbench gives each phase, what it checks and
the faults its checks were seen to catch on copies of the RTL or the bench with a fault put in by
hand (the copies were not kept).

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - case
     - where
     - review rows (section)
   * - Control reset cutting a write of 1 to STATUS[3] at every ``clk`` edge of its transfer (39 cuts)
     - ``test=ctrl_reset``
     - release 1.2: 44; 1.2 GHz grade: 53
   * - Both resets apart, each order, 1 to 10 ``ctrl_clk`` cycles, from mid-traffic, an access in the first cycle after
     - ``test=resets``
     - release 1.2: 40, 45; 1.2 GHz grade: 53
   * - A reset at every edge of a clear of INIT_DONE and of POOL_EXTEND writes (crossings both ways)
     - ``test=axi_reset``
     - second review: 4
   * - Outputs held at 0 for four edges after each release
     - every run
     - first table: 5
   * - Fabric profiles: always ready, ready patterns 1, 0, 1, 1 on W, AW and both at offsets 0 to 3
     - ``test=random``
     - 1.2 GHz grade: 55; release 2.0's RTL: 59 to 61
   * - Error responses at 3% and 5% at four readiness levels and in stalls; one failed write in each of the 16 owed slots
     - ``test=random``, ``test=registers``
     - release 2.0's RTL: 62
   * - Responses delayed 17 to 35 cycles, traffic after the limit of 16 frees
     - ``test=random``, ``test=frame_end``
     - release 2.0's RTL: 63
   * - ENABLE cleared -2 to +1 edges from a frame's start
     - ``test=registers``
     - release 2.0's RTL: 69
   * - Random data on the idle link, markers behind coverage steps
     - ``test=random``, ``test=frame_end``
     - release 2.0's RTL: 66, 68
   * - Flush, walk, chunk and list rules at the write port and the macro pins, one head read a slice at each edge
     - every run (list monitor)
     - buffer turn: 1 to 3, 5, 6; head-bank rule: 1, 3
   * - 40 blocks at each tile count from 1 to 16, walk lengths and close-to-read-bit edges
     - ``test=latency``
     - buffer turn: 4, 7; head-bank rule: 7, 8
   * - Eight tiles drawn at random from a whole anti-diagonal, held to 95%; frames of 40 and 160 blocks
     - ``test=diagonal``
     - head-bank rule: 9; release 2.1: 89
   * - Every tile with a list of its own; the entry queue's pushes a pop with alternating pops
     - ``test=frames``
     - head-bank rule: 1 to 3

The specification's reset rules are tabled against these runs in Junglefowl-TE testbench, section
Reset rules and the runs that cover them. Two outcomes are not reached and are stated there: a
register write taken and then cut by its reset before the response, and a reset pin that changes
at a clock edge.

The case that fails
-------------------

The frames whose blocks take eight tiles at random from a whole anti-diagonal read 94.4% of the
bound on slice 0, 96.0% on slice 1, 95.2% on slice 2 and 95.7% on slice 3, and ``test=diagonal``
holds the lowest to 95%. Eight consecutive tiles of an anti-diagonal put at most three in one head
bank, but a random draw puts four to six in one bank in 34 to 82 of a frame's 128 blocks (82 in
slice 0's). A bank can be read on at most two of any four edges, so those walks take 10 to 12
edges against 8 or 9, and the next block of the same buffer waits for the read bit. No issue order
shortens such a walk. A bank rule that spreads a whole anti-diagonal over the four banks, or a
change to the buffers, would change the slice and the top, and was not made in this release. The
run stands in tb/pending with its figure. Since the coverage and mutants checks need every run to
pass, and both netlists' runs of ``test=diagonal`` fail the same way, those stand there too.

Bench time, coverage and mutants
--------------------------------

The twelve runs took 8.1 s with release 2.1's bench and 11.8 s with this one, measured back to
back with ``make bench`` on the same machine while the release's runs used eight of its cores.
The sign-off's own bench figure (``rtl_simulation_s``) is 10.2 s for ``binner`` in run release-8
against 5.4 s in run release-7, within the command's 40 s. ``test=diagonal`` grew most (1.8 to
3.3 s), with its eight new frames.

The coverage and mutants checks cannot run on the release's bench while a run fails. Their
figures below come from a copy of 1f7cedd whose only change is that case's bar (94% in place of
95%), run with ``signoff run signoff/NAME.toml --only coverage,mutants`` at the release's draw and
at seeds 2 and 3. The figures before come from the same command on release 2.1's commit
(a5e04b2's bench, equal to 33afd32's).

=============================  ====================  ====================
Check                          release 2.1's bench   release 2.2's bench
=============================  ====================  ====================
``binner`` lines               1027 of 1029          1027 of 1029
``binner`` branches            508 of 509            508 of 509
``bin_slice`` lines            240 of 240            240 of 240
``bin_slice`` branches         125 of 125            125 of 125
``binner``, release draw       29 of 30, 20 of 20    29 of 30, 20 of 20
``binner``, seed 2             28 of 30, 17 of 20    28 of 30, 19 of 20
``binner``, seed 3             25 of 30, 20 of 20    27 of 30, 20 of 20
``bin_slice``, release draw    26 of 30, 19 of 20    27 of 30, 19 of 20
``bin_slice``, seed 2          26 of 30, 17 of 20    26 of 30, 17 of 20
``bin_slice``, seed 3          27 of 30, 16 of 20    27 of 30, 17 of 20
=============================  ====================  ====================

The mutants are the check's two draws, over all modules (bar 26 of 30) and over control logic
(bar 14 of 20). At seed 3 release 2.1's bench missed the first bar with 25 of 30. The new cases
reached no new line or branch: the one left is the default arm of the frame state's decode in
``frame_control``, for the three unused codes, which no input reaches. Among the drawn mutants
they caught the write master's owed count bit 3 inverted, an owed slot's address bit, two owed
slots' enable terms, a head bank's chip enable stuck at 1 and a bank read on every issue. In the slice's draw at seed 2, ``walk_in_stages`` stuck at 0 was
proved to change no output in one run and left undecided, so counted a survivor, in the run
above, which ran beside other jobs. Every survivor is tabled with its reason, or with the test
that a port could show it by but that is not written, in Junglefowl-TE testbench, section Mutant
survivors.

Run release-8
-------------

A clean checkout of 1f7cedd in a build folder of its own, the flow on 8 threads and every sign-off
run on the build of that checkout:

- ``make gds-top``, 00:28 to 00:33. The final DEFs and netlists equal release 2.1's byte for
  byte: slice DEF efdc4c2c7649, top DEF c37a8d7bd91b (md5, as in run release-7), and the
  netlists equal those of a rebuild of 33afd32. The GDS files differ only in the dates that
  every stream write stamps.
- ``make signoff SIGNOFF_ARGS=--record``, 00:33 to 01:30: ``bin_slice``, ``bin_slice_1200``,
  ``binner`` and ``binner_1200`` recorded, each with 8 cores and one at a time, then ``make
  signoff-own`` at 889 and 833 ps, ``make skew-top`` and ``make hold-gap-top`` against both
  grades' runs.
- ``signoff run signoff/NAME.toml --release`` for the four configurations side by side, each
  with its own ``--out`` (the slices with 2 cores each, the tops with 4), 01:30 to 02:02.
- ``make handoff`` and ``make doc-tables DOCS_RUN="run release-8"``, then ``make census-slice
  census-top``.

Nothing that the runs read changed after 1f7cedd. The later commits hold this record, its
excerpts, the README, the plan and the review rows, the two generated tables that ``make
doc-tables`` rewrote (only their run name changed), and runs/signoff.csv as the recorded runs
wrote it. ``make handoff`` read every view back with both grades' constraints: PASS, no failure;
its manifest names 1f7cedd and the recorded runs' reports, whose verdict it gives as OPEN. ``make
census-top`` gives release 2.1's census, 27,439 cells with 770 hold buffers. The layout picture is
release 2.1's, since the layouts are equal. The excerpts are in ``excerpts/26-release-8.txt``.

Results
-------

Each recorded run ended SIGNOFF OPEN: ``bin_slice`` and ``bin_slice_1200`` with 24 checks
passed, ``binner`` and ``binner_1200`` with 25, and open only on the listed items, the bench,
gate simulation, coverage and mutants checks on ``test=diagonal`` and, at the top, the levels
check on the slice's OPEN report. Every other check passed, and the own checks passed at both
periods (12 of 12). Under the release bars every configuration ended SIGNOFF FAIL, since the bars take no
pending row: the same four checks (five at the top, with levels) failed on the same listed case,
every other check passed (25 at the slices, 26 at the tops), and the record check found every
recorded figure within its bounds.

The figures equal run release-7's, as the layouts do:

==========================================  ==============  ==============  ==============  ==============
Figure                                      bin_slice       bin_slice_1200  binner          binner_1200
==========================================  ==============  ==============  ==============  ==============
recorded run                                SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN
checks passed                               24              24              25              25
setup, SS (ps)                              +92.9           +57.3           +80.1           +24.1
hold (ps)                                   +10.0 (FF)      +10.0 (FF)      +8.6 (SS)       +8.6 (SS)
flat setup / hold, own check (ps)           \               \               +70.8 / +10.9   +14.8 / +10.9
power, TT workload (mW)                     62.9            67.1            289.7           308.9
IR drop, the level / both (own check)       0.28%           0.29%           1.87% / 2.14%   1.99% / 2.28%
SLVT share (own check)                      4.7%            4.7%            6.6%            6.6%
placed cells                                19,155          19,155          27,439          27,439
bench: throughput, mask latency             99.4%, 5        99.4%, 5        99.4%, 5        99.4%, 5
==========================================  ==============  ==============  ==============  ==============

The bench's other figures are in runs/signoff.csv. The one-slice anti-diagonal figure, 96.5%, is
in the bench's log only, since the command takes no figure from a run that fails. The sign-off's
rtl check notes, as before, that 102 of the top's 26,007 compare points rest on 20,000 random
cycles.

The gap to the sign-off
-----------------------

``make hold-gap-top`` now compares the flow's hold with the sign-off's at FF and at SS, in both
modes, on the ends that the sign-off lists (ten a mode). On the release's layout, which is
release 2.1's:

==========  ======  ================  =============  =====================================
corner      mode    sign-off worst    flow worst     largest gap (end)
==========  ======  ================  =============  =====================================
FF          func    +9.2              +11.3          +3.3 (``link_data[210]``)
FF          shift   +9.3              +11.3          +2.8 (``link_data[210]``)
SS          func    +8.6              +11.7          +6.0 (``link_data[210]``)
SS          shift   +9.6              +12.4          +5.6 (``link_data[210]``)
==========  ======  ================  =============  =====================================

The top's worst hold, +8.6 ps at SS, is the same end, which the flow reads at +14.6 ps. The gap
at SS is 2.7 ps larger than at FF and stays under the repair's margin of 11 ps by 5.0 ps.

DRC windows
-----------

The command's help gives the number of windows that a run checks (36 or a fifth of the die's
windows of 10 um, whichever is more) and that ``--seed`` draws others; each run notes the count.
It does not say how the windows are chosen. The command's own code, read and not changed, states
that the draw favours windows with more wires: each window weighs the signal-wire shapes of the
level's own DEF (segments, patches and via boxes), plus a small floor, and a seed fixes the draw.
Cells, straps and, at the top, the slices' own layout add no weight, so a top window over a slice
weighs almost nothing. Windows with few shapes are therefore drawn seldom, not never.

``make drc-contents`` (``scripts/drc_windows.py --contents``) lists what each window holds, from
the final DEF and the LEF views, against run release-7's ledgers of drawn windows. The layouts
are the same as release 2.1's, so the lists hold for this release:

- Slice, 32 never drawn: 29 hold no logic cell, and all 32 hold 21 of the 19,155 cells and 4.7% of
  the signal wire. 22 are more than half covered by SRAMs, which have no layout and stand as their
  pins, with the slice's M3 to M6 wires over them. Nine are rows of fill and taps along the south
  edge with long M2 and M4 wires passing through. Window 10,5 alone holds logic (15 cells).
- Top, 153 never drawn after release 2.1's draws: 121 lie over slice copies, where the top holds only its M7 to M9 straps,
  seven are the keep-out and 25 are rows of fill and taps. They hold 6 of its 27,439 cells and 1%
  of its signal wire.
- Each of the slice's 32 lies inside a top window drawn over a slice copy (30 wholly, two at 97
  and 99%), and a top window streams the merged slice layout, so the slice's own geometry there was
  checked at the top. The top's own straps, rows and keep-out in its never-drawn windows were not
  checked.

After the release's runs, four seeded top draws ran on its layouts with ``make drc-draw`` (seeds
23, 25, 26 and 27, three cores each, 02:20 to 02:47), counted into run release-7's ledger, which
holds for these layouts. All four passed and together took 26 of the 153 windows,
so the top now has 609 of its 736 windows drawn and 127 never drawn. No further slice draw ran.
The window lists are in ``excerpts/26-drc-windows.txt``, against the 153, and the 127 are:

::

    0,0 1,0 2,0 7,0 9,0 17,0 18,0 24,0 28,0 31,0 0,1 1,1 2,1 3,1 12,1 14,1 15,1 25,1 1,2 12,2
    18,2 20,2 25,2 30,2 0,3 3,3 6,3 8,3 12,3 13,3 20,3 21,3 23,3 24,3 26,3 29,3 1,4 2,4 13,4
    16,4 20,4 25,4 26,4 28,4 4,5 8,5 12,5 13,5 16,5 19,5 21,5 22,5 2,6 3,6 5,6 17,6 20,6 21,6
    22,6 7,7 8,7 17,7 18,7 19,7 21,7 26,7 28,7 31,7 3,8 7,8 9,8 15,8 3,10 7,10 4,11 8,11 1,13
    3,14 2,15 6,15 10,15 15,15 22,15 24,15 1,16 7,16 17,16 0,17 2,17 6,17 9,17 16,17 21,17
    22,17 1,18 3,18 4,18 6,18 8,18 10,18 13,18 17,18 18,18 0,19 2,19 5,19 10,19 13,19 20,19
    2,20 11,20 13,20 15,20 16,20 23,20 2,21 14,21 19,21 22,21 24,21 0,22 2,22 5,22 6,22 13,22
    22,22 29,22

Not done or not met
-------------------

- ``test=diagonal`` fails on the drawn-block frames (94.4%), so the release is SIGNOFF OPEN at
  both grades, the release bars refuse it, and the coverage and mutants checks did not run in
  the release's runs.
- Survivors that a test could show but that have none yet: bit 5 of the box height in the
  coverage engine, bit 1 of ``last_bank`` inverted, and ``output_walk`` stuck at 0, which was not
  decided.
- ``make equiv-top`` was not run, since the netlists equal release 2.1's, for which it gave
  EQUIVALENT. Crosstalk is not analysed, and the SRAMs' views are typical only.
