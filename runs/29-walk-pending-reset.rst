The walk-pending flags over a core reset, runs r40-before to r40-gates
======================================================================

A core reset clears the top's walk-pending flags (Junglefowl-TE binner, section Blocks and tags).
A copy of the RTL whose reset branch in ``rtl/frame_control.v`` left the flags alone passed every
run of the bench. The bench had no case in which the fault reaches the ports, and the RTL is not
changed.

With the fault, a flag that was set when ``rst_n`` fell survives the reset. Once the slices show
their buffers free after the reset, the top reports that walk as ended, with the tag stored at its
close, and the tag table counts that tag as walked before any block holds it. Tags restart at the
same place after every core reset. The next block to take the tag is freed once its beats and queue
words are gone, without waiting for its own walk, and its real walk end then marks the tag walked
again while it is free. In the existing runs this changed nothing at the ports, since the block was
never the frame's last with its walk still running. In run r40-before (the faulty copy under the
bench of a1b840f, with a scratch copy of the bench that also printed internal signals)
``test=resets``, ``test=frames``, ``test=pool`` and ``test=random`` passed, and in
``test=resets`` every handshake at the ports fell on the same cycle as with the good RTL, although
a reset at cycle 4,862 with both flags set gave false walk ends for tags 4 and 5 at cycles 4,875
and 4,876.

The fault shows when the block that takes the stale tag is the frame's last one and its walk is
still running. All tags are then free too early, the drain ends and FLUSH goes out while the walk
runs, which the specification rules out. ``test=resets`` now makes that walk wait for as long as
the bench chooses (fdc91cd, 0219724). Its new frame is one block of five one-tile records in slice 0
on a pool of 16 chunks, which the four slices take as reserves at START, so slice 0's walk writes
four entries and waits at the fifth tile until the pool is extended. The run resets the core while
idle, cuts that frame with a second core reset while the walk waits, and sends the same frame again.
Each block is the first after a core reset, so both take the same tag. The second frame must write
only its three block beats and four entries while the walk waits (checked 50 and 250 cycles into
the wait), and end with its lists, head table and FRAME_DONE checked once the pool is extended.
Junglefowl-TE testbench, section Core reset over a waiting walk, describes the case.

Runs
----

Every bench run was a Verilator build, ``tb/run_bench.sh``, at 0.889 ns unless stated.

- r40-before: as above, on a1b840f's bench.
- tb40-mut, tb40-trial and tb40-test: the runs that the testbench documentation names, made while
  the case was written. tb40-test is ``make test`` on fdc91cd's tree, which passed in 241 s.
- r40-mut: the faulty copy under fdc91cd's bench, ``test=resets`` and ``test=pool``.
  ``test=resets`` fails at cycle 78,662, on the first check of the second frame; ``test=pool``
  passes.
- r40-good: fdc91cd's RTL (equal to release 2.3's), ``test=resets`` at 0.889 ns, at 0.833 ns and
  with ``BENCH_SEED=1``. All three pass, and each prints the case's line.
- r40-cov: the sign-off command's coverage and mutants checks (``signoff run signoff/NAME.toml -j
  6 --only coverage,mutants``) on a copy of fdc91cd whose only changes are the drawn-block bar of
  ``test=diagonal`` at 94% and an empty tb/pending, as in records 27 and 28.
- r40-gates: ``make gds-top PNR_THREADS=8`` from fdc91cd, ``make views-slice``, then the
  sign-off command's gatesim check alone for the binner and the slice
  (``--only gatesim``). The slice's and the top's netlists and the top's final DEF have the md5
  sums of run release-9's, so the layouts are release 2.3's.
- CI (``.ci/run``) from a clean clone of 85ff772 with an empty HOME passed in 13 min 22 s. Its
  ``make bench`` ran its thirteen runs in 25.7 s, ``test=resets`` in 3.4 s.

runs/excerpts/29-walk-pending-reset.txt holds lines of the logs of r40-mut, r40-good, r40-cov and
r40-gates. The logs are not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=resets``
     - bench before the case
     - bench of fdc91cd
   * - good RTL, 0.889 ns
     - pass (CI, record 28)
     - pass (5.9 s, r40-good)
   * - good RTL, 0.833 ns and ``BENCH_SEED=1``
     - pass (record 28)
     - pass (5.4 s and 6.4 s)
   * - faulty copy
     - pass (r40-before)
     - fail at cycle 78,662: 61 writes where 7 are allowed, 261 after 250 cycles, and the frame
       never ends (3,079 of 4,104 writes after 6,000 cycles)
   * - synthesized and final netlists, binner and slice, seeds 1 to 3 and all ones
     - pass (run release-9, bench of 9d78849)
     - pass (r40-gates)

On the faulty copy the early FLUSH does more than put head writes beside the walk's list writes.
Slice 0 gives up its reserves and its chunk request at FLUSH, so its walk never gets the fifth
chunk, slices 1 to 3 write their 3,072 heads and the frame hangs. The bench's memory checks then
fill its limit of 20 errors with "head of tile N not written" lines, so a later message would not
be seen.

The case adds about 5,200 cycles to ``test=resets``, most of them the second frame's head table.
The twelve sign-off runs took about 27 s together in tb40's ``signoff run signoff/binner.toml
--only design,bench`` (against 40 s allowed), on a machine that was also running other builds.

Coverage and mutants (r40-cov) read as in record 28: the binner 99.8% of lines and branches, 29 of
30 and 20 of 20 mutants caught, the slice 100% and 100%, 27 of 30 and 19 of 20, with the same
survivors. The check's draw does not contain the fault of this record.

Not run or not checked
----------------------

- The sign-off command was run only for design and bench (tb40), coverage and mutants (on the
  copy) and gate simulation. No layout changed, and no other check was repeated.
- The new case was not run in a four-state simulation or at 768 tiles a slice.
- The mutants check at seeds 2 and 3 was not run.
- No run starts the flags at 1 on purpose before the power-up reset. With the fault, such a flag
  acts as one left by a cut walk, but the random starts of ``BENCH_SEED`` and of gate simulation
  were not examined for it.
