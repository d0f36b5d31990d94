=======================
Junglefowl-TE testbench
=======================

The testbench (``tb/binner_tb.sv``) drives the binner at its ports alone. A primitive source
offers records on the link, a fabric model takes the AXI4 writes into a sparse memory and checks
every list, head and block against the reference model's case files (``tests/cases/``), and a
host drives the register port at ``ctrl_clk``. The SRAM models in ``tb/macros/`` record the mask
macros' writes and reads, which the latency monitor reads at all four slices. Nothing in the
bench reaches inside the design, so every run also passes on the synthesized and final netlists.

Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` when every check held. The
sign-off command allows twelve runs and 40 seconds in all, because gate simulation and the mutant
check repeat them; ``make bench`` prints each run's time.

Traffic and throughput runs
===========================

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
       block on eight tiles of one slice. Random payload on the idle link. The last frame's
       responses come 17 to 35 cycles after the write, so it ends with 16 writes owed.
     - ``irq`` on FRAME_DONE never before a frame's last response, BLOCK_COUNT, at least 64
       writes of the last frame loaded after the limit freed, and at least one marker accepted
       behind a record with coverage steps still to go.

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
     - 96.4
   * - ``w_1011``
     - always
     - 1, 0, 1, 1
     - none
     - 1 to 14
     - 256
     - 74.6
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
     - 96.3, 97.3
   * - ``errors_3_ready_70_60``, ``errors_5_ready_70_60``
     - 70%
     - 60%
     - 3%, 5%
     - 1 to 14
     - 192 each
     - 53.2, 51.2
   * - ``errors_3_ready_50_50``, ``errors_5_ready_50_50``
     - 50%
     - 50%
     - 3%, 5%
     - 1 to 14
     - 192 each
     - 39.9, 38.4
   * - ``errors_3_ready_30_30``, ``errors_5_ready_30_30``
     - 30%
     - 30%
     - 3%, 5%
     - 1 to 14
     - 144 each
     - 23.8, 19.9
   * - ``errors_5_aw_0001``
     - 1, 0, 0, 0
     - always
     - 5%
     - 1 to 14
     - 192
     - 25.1
   * - ``errors_5_w_0001``
     - always
     - 1, 0, 0, 0
     - 5%
     - 1 to 14
     - 192
     - 22.4
   * - ``delayed_17_35``
     - always
     - always
     - 3%
     - 17 to 35
     - 1,024
     - 47.4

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
     - 52
     - most edges in a row that each completed a whole write, fabric always ready
   * - ``write_errors_captured``
     - 31
     - rounds whose first failed write was captured
   * - ``write_errors_captured_in_stall``
     - 20
     - of those, failed responses taken while AW or W was refused
   * - ``write_errors_captured_aw_late``
     - 7
     - of those, failed writes whose AW was taken two or more edges after W
   * - ``write_errors_captured_w_late``
     - 6
     - of those, failed writes whose W was taken two or more edges after AW
   * - ``writes_after_limit``
     - 162
     - writes of ``test=random`` whose address was taken after 16 were owed
   * - ``writes_after_limit_frame_end``
     - 686
     - the same in the last frame of ``test=frame_end``
   * - ``markers_behind_steps``
     - 2
     - markers of ``test=frame_end`` accepted before the record ahead of them (48 and 1,024
       steps) can have finished its coverage steps

The figures are the same at 0.889 and 0.833 ns, since the runs count cycles. With
``BENCH_SEED=1`` the random draws differ and so do the counts, for example 35 errors captured,
17 of them in a stall, and 172 writes after the limit, which are also the counts that the
sign-off command's bench check printed. The three runs took 1.1, 0.4 and 0.9 s before these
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

Monitors
========

Reset rules and the runs that cover them
========================================

Figures
=======
