The head-bank rule at 768 tiles, runs tb768-before to tb36b-test
=================================================================

At 768 tiles a slice has three head banks, and the slice put local index idx = 16 ty + q in bank
idx mod 3 at address idx / 3. Along an anti-diagonal idx steps by 16 within a quad and by 15 where
the quad changes, which are 1 and 0 mod 3, so the bank stepped 1, 1, 1, 0 and every window of
eight consecutive tiles put four of them in one bank: all 2,337 windows of the 2048 x 1536
target. The walker reads a bank on at most two of any four edges, so about a third of such walks
took 10 edges instead of 9, the next block of the buffer waited, and one-slice frames of blocks on
eight consecutive anti-diagonal tiles fell to 94.9% in some draws (run diag768-1, record 27, slice
3). The specification holds these frames to 95% at both allowed sizes.

The rule is now bank (ty + 2 (q / 4)) mod 3 at address 16 (ty / 3) + q (09217ec). Along a
diagonal or a column ty alone turns the bank through all three, and q / 4 changes at most once in
eight consecutive tiles, so a window splits 3, 3 and 2 over the banks and walks in at most 9 edges
from any starting bank. A row of eight consecutive quads can now put four in one bank (10 edges,
against 9). Junglefowl-TE binner, section Head banks, has the rule and the table of worst cases,
which ``python3 model/check_model.py --bank-rules`` prints. The four-bank branch of the walker's
tile index is not touched.

Runs
----

Every run was a Verilator build of the bench, ``tb/run_bench.sh`` with ``BENCH_RTL``,
``BENCH_BUILD`` and ``BENCH_CASES`` set as ``make bench-768`` sets them, at 0.889 ns and 4 threads.
The RTL with the old rule is 0e9b5cb's, with the new one 09217ec's, which main's RTL still equals.

- tb768-before: the new run on the old RTL, with the list monitor's old 768-tile head table
  (bench of 2d7efc4), and the twelve sign-off runs at 768 on the same copy.
- tb768-cross: the old RTL under the bench of 7a1c50f, whose monitor has the new table. It fails
  at the first flush: ``head of tile 5 comes from the flush of u_slice1 bank 1 address 0, the
  tile's head lies at u_slice1 bank 0 address 1``.
- tb768-after and tb36-test: the new run and the twelve at 768, and ``make test``, on 09217ec.
- tb36b-old768: the old RTL under the bench of 2423a83 (walk check and cycle-exact 95%), with a
  scratch copy of the monitor holding the old table so that the monitor does not stop the run
  first. ``BENCH FAIL: 16 errors``, one a frame, the first ``walks at 768 tiles a slice, slice 0,
  frame 0 (case frame 0): block 0 walks in 10 edges (mask reads at edges 303 to 312), at most 9
  allowed; 44 of 128 blocks take more than 9, up to 10``.
- tb36b-draws: ten further draws of the generator (seeds 1 to 10, scratch) on both RTLs.
- tb36b-diag768: ``test=diagonal`` at 768 on 09217ec with ``BENCH_PENDING`` empty.
- tb36b-test: ``make test`` from an empty build folder at 2423a83, with an empty HOME: 289 s
  (2 min 31 s at 0e9b5cb). The 768-tile build takes 113 s and its run 4.4 s.
- CI (``.ci/run``) from a clean clone of cc6b122 with an empty HOME passed in 12 min 52 s, and
  from one of cc4f20d in 13 min 40 s, with the same figures at both sizes.

runs/excerpts/28-three-bank-rule.txt holds lines of the logs of tb36b-old768, tb768-cross,
tb36b-diag768 and CI, of the two syntheses and of the model's checks on the old rule. The figures
of tb768-before, tb768-after and tb36b-draws are from their logs, which are not kept.

The lowest of each slice's four frames of ``test=anti_diagonal`` (the range of the four in
parentheses):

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
     - 98.5
   * - 2
     - 95.3 (95.3 to 95.7)
     - 96.1 (96.1 to 96.2)
     - 96.4 (96.4 to 96.7)
   * - 3
     - 95.7 (95.7 to 96.4)
     - 96.2 (96.2 to 96.3)
     - 98.5
   * - walks
     - 8 or 10 edges, 33 to 51 of 128 at 10
     - 8 or 9 edges
     - 8 or 9 edges
   * - ten more draws
     - 2,149 to 2,157 cycles at the worst frame, two draws under 95%; the walk check fails all
     - at most 2,137 cycles (95.8%), all pass
     -

The committed draw passed the old RTL on throughput alone (2,153 cycles against at most 2,155),
so the fault is shown by the walk check, which fails every frame of every draw on the old rule,
and by the list monitor's head table. The run was not given a draw that fails on throughput.

Synthesis at both sizes (``make synth-slice synth-slice-768`` from 0e9b5cb and from 09217ec, each
at 4 threads, and ``make synth-slice`` again at the default 8 threads, with the same netlists; md5
to 16 digits):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - slice
     - 0e9b5cb
     - 09217ec
   * - 1,024 tiles, netlist md5
     - 41180927072548d4
     - 41180927072548d4
   * - 1,024 tiles, cells (synthesis log)
     - 17,652
     - 17,652
   * - 768 tiles, cells (synthesis log)
     - 13,526
     - 13,314

The 1,024-tile netlist is the same file, so release 2.3's layouts, sign-off reports and hand-off
stand for main, and no layout was run.

The model's checks hold the new rule: every head place at 768 used once, and the 768-tile
anti-diagonal and main-diagonal windows at 3 of 8 and 9 edges from any starting bank. With the
old rule put back in a scratch copy of the model they fail: ``FAIL 768 tiles: anti-diagonal
windows (4, 10)`` and ``FAIL 768 tiles: main-diagonal windows (4, 10)``.

The bench's 95% goals are now judged on cycles (a frame fails when 100 times its bound is less
than 95 times its cycles) instead of on the figure rounded to tenths, which let 94.95 to 94.99%
pass. At 1,024 tiles ``make bench`` and the runs at 0.833 ns and with ``BENCH_SEED=1`` gave the
same outcomes and figures before and after that change.

The sign-off command's coverage and mutants checks cannot run on the release bench while
``test=diagonal`` fails, so they ran on a copy of 522f67b whose only changes are that run's
drawn-block bar at 94% and an empty tb/pending, as in record 27 (``signoff run
signoff/NAME.toml -j 6 --only coverage,mutants``). The binner reads 99.8% of lines and branches
and 29 of 30 and 20 of 20 mutants, the slice 100% and 100%, 27 of 30 and 19 of 20, with the same
survivors as record 27. The check counts no point in code that a constant switches off, which
the three-bank branch is at 1,024 tiles.

Not run or not checked
----------------------

- No layout, sign-off run or gate simulation at 768 tiles; the 768-tile figures are RTL bench
  figures.
- Of the twelve sign-off runs at 768 (tb768-after), ``test=latency`` fails on its 8-edge
  main-diagonal walk bound, a 1,024-tile figure (9 at 768), and ``test=diagonal`` on its drawn
  frames (94.6% at the lowest, tb36b-diag768). ``make test`` runs only ``test=anti_diagonal`` at
  768, so neither is seen there.
- The sign-off command was not run on the new commit beyond CI's source checks; its bench runs
  the same twelve runs, and ``test=anti_diagonal`` is not among them.
- Between 2d7efc4 and 7a1c50f ``make test`` fails, because ``make bench-768`` there runs the new
  RTL against the list monitor's old 768-tile table.
- Blocks whose tiles in one slice lie along one row walk in up to 10 edges under the new rule at
  768 tiles (9 before); no bench frame measures them.
