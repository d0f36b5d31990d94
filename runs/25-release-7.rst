Release 2.1: the top's hold buffers recovered, run release-7
=============================================================

Release 2.1 is release 2.0's RTL, constraints, outline, pins, macros, grid and slice layout, with
the top laid out by record 24's flow: estimates that foretell extraction, a stated clock lead for
each SRAM, the AXI4-Lite capture registers one tree level higher, and hold and setup margins set
against the sign-off. It is built and judged from one commit, 33afd32.

Run release-7
-------------

A clean checkout of 33afd32 in a build folder of its own, the flow on 8 threads and every sign-off
run on the build of that checkout:

- ``make signoff SIGNOFF_ARGS=--record``, 17:30 to 18:19: ``bin_slice``, ``bin_slice_1200``,
  ``binner`` and ``binner_1200`` recorded, each with 8 cores and one at a time, then ``make
  signoff-own`` at 889 and 833 ps (now with the port check), then ``make skew-top`` and ``make
  hold-gap-top`` against both grades' runs.
- ``signoff run signoff/NAME.toml --release`` for the four configurations side by side, each with
  its own ``--out`` (the slices with 2 cores each, ``binner`` with 3, ``binner_1200`` with 4,
  beside two DRC draws of 2 cores each), 18:19 to 18:51.
- ``make handoff`` (both grades' constraints, read-back) and ``make doc-tables DOCS_RUN="run
  release-7"``, then ``make census-slice census-top``.

Nothing that the runs read changed after 33afd32. The later commits hold documents, records, the
DRC draw target and the window counter's ledger. The slice's final DEF equals release 2.0's byte
for byte (efdc4c2c7649), and the top's equals trial D's of record 24 (c37a8d7bd91b).

Results
-------

All four configurations passed when recorded and under the release bars, and the own checks
passed at both periods (12 of 12). Against release 2.0 (run release-6):

==========================================  ===============  ==============  ==============  ==============  ==============
Figure                                      2.0 (rel.-6)     bin_slice       bin_slice_1200  binner          binner_1200
==========================================  ===============  ==============  ==============  ==============  ==============
sign-off, recorded run                      PASS             SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed, recorded / release bars      28-30 / 29-31    28 / 29         28 / 29         30 / 31         30 / 31
slice setup, SS (ps)                        +92.9 / +57.3    +92.9           +57.3           \               \
top setup, SS (ps)                          +67.6 / +11.6    \               \               +80.1           +24.1
hold (ps)                                   +10.0 / +1.1     +10.0 (FF)      +10.0 (FF)      +8.6 (SS)       +8.6 (SS)
flat setup / hold, own check (ps)           +58.6 / +5.0,    \               \               +70.8 / +10.9   +14.8 / +10.9
                                            +2.6 / +5.0
power, TT workload (mW)                     62.9 / 67.1,     62.9            67.1            289.7           308.9
                                            289.7 / 308.9
IR drop, the level / both (own check)       2.14% / 2.28%    0.28%           0.29%           1.87% / 2.14%   1.99% / 2.28%
SLVT share (own check)                      4.7% / 5.3%      4.7%            4.7%            6.6%            6.6%
placed cells                                19,155 / 29,584  19,155          19,155          27,439          27,439
hold buffers                                111 / 2,777      111             111             770             770
==========================================  ===============  ==============  ==============  ==============  ==============

The top's hold is worst at SS in functional mode, +8.6 ps from ``prim_data`` into the link register
(``link_data[210]``); at FF it holds +9.2 ps (functional) and +9.3 ps (shift). Flat hold is +10.9
ps at FF in both modes, against release 2.0's +10.1 (functional) and +5.0 ps (shift). No setup
figure fell: the top gained 12.5 ps at both grades, flat timing 12.2 ps. The bench gave 99.4% and
98.5% throughput, 96.5% for the one-slice anti-diagonal frames and a mask latency of 5 at every
slice, at each grade's period. The slice's utilization is 53.07% (5,362 um2). Every clock-path
slew is under its limit at both corners in both modes (worst 96.9 ps at SS). Scan shift passes
through all 16 chains. The port check finds no ``m_axi_`` or ``prim_`` input into a clock-gate
enable and at most five logic cells before a register, on the release's own netlist and in its
own run. The sign-off's equivalence check notes that 102 of the top's 26,007 compare points rest
on 20,000 random cycles (105 in run release-6); ``make equiv-top``, run in the release's folder
after the hand-off, gave EQUIVALENT.

Power: the totals equal release 2.0's to 0.1 mW, since the SRAMs and slices make 279.6 of the
289.7 mW. The top's own cells take 10.06 mW at 1.125 GHz (clock 2.89, sequential 4.92,
combinational 2.25) against 10.10 mW for release 2.0's layout, measured with ``signoff run
signoff/binner.toml --only power`` on that layout (clock 2.82, sequential 4.94, combinational
2.34; the SRAMs 27.83 mW in both).

Placed cells and hold buffers
-----------------------------

``make census-top``: 27,439 cells at the top against 29,584, and 104,059 in all with the four
slices of 19,155, against 106,204 and the specification's estimate of about 104,000.

===========================================  ============  ============
Class (placed cells, top)                    2.0           2.1
===========================================  ============  ============
logic from synthesis                         14,721        14,678
logic rebuilt by repair                      92            172
flops, scan flops included                   8,145         8,145
clock gates                                  60            60
clock tree                                   537           670
port buffers                                 995           990
repeaters and repair buffers                 2,203         1,900
hold buffers                                 2,777         770
ties                                         54            54
all                                          29,584        27,439
===========================================  ============  ============

The hold buffers by class, each buffer once, by its functional path's units: the crossings 671
to 19, the staging writes 427 to 1, the entry queue 384 to 27, the write master 359 to 98, the
``prim_`` inputs 281 to 291, the queue writes 131 to 1, the slices into the entry merge 165 to 0,
the ``m_axi_`` inputs 99 to 17, the ``s_axil_`` inputs 91 to 149, the rest 169 to 167. The tree
grew by 133 cells, mostly the SRAMs' and the AXI4-Lite registers' own buffers and a tree built on
estimates that read the clock wires as the extraction does; the repair rebuilt 80 more gates and
placed 303 fewer repeaters under the higher setup margins. The SLVT share at the top rose from
5.3% to 6.6%.

Skew by class
-------------

``make skew-top`` on the release's final layout and extraction (excerpt), at FF and SS in
functional mode, shift mode in brackets where it differs; skew is the mean of capture less launch:

==============================  =============  ==============  ================  ==============
class                           2.0, FF        2.0, SS         2.1, FF           2.1, SS
==============================  =============  ==============  ================  ==============
``ctrl_clk`` to ``clk``         +13.4 (+6.2)   +23.1 (+7.5)    -9.1 (-15.6)      -8.2 (-20.8)
``clk`` to ``ctrl_clk``         -20.9 (-12.9)  -36.0 (-20.5)   +9.0 (+15.7)      +8.1 (+20.3)
staging SRAM writes             -24.1          -42.7           -42.5             -75.9
queue SRAM writes               -34.7          -64.5           -43.6             -81.1
entry queue, own registers      +0.4           +11.0           -2.6              +15.6
write master, own registers     +1.4           +1.1            +0.1              -0.4
``prim_`` inputs                +3.8 (+3.5)    +9.7 (+9.2)     +12.3 (+12.6)     +24.1 (+23.4)
==============================  =============  ==============  ================  ==============

The reverse crossings (status into the register block) now hold +19.6 ps at FF in functional mode
and +11.9 ps in shift, with three hold buffers. The ``prim_`` inputs' skew grew: the link registers
sit later against the mean arrival that the inputs' budgets count from, and the class keeps 291
buffers (the plan and record 24 give why the registers were not moved).

The gap to the sign-off
-----------------------

``make hold-gap-top`` against both grades' recorded runs: the sign-off's worst hold at FF is
+9.2 ps (functional) and +9.3 ps (shift), the flow's +11.3 ps in both; on the ends that the
sign-off lists the flow reads 0.2 to 3.3 ps better, the most on ``link_data[210]`` and
``link_data[160]`` (3.3 and 2.8 ps). The repair's margin of 11 ps is above 10 ps and above that
gap plus release 2.0's floor (4.4 ps).

DRC windows
-----------

Seeded draws ran only on this run's layouts, in its build folder, on the cores that its runs left
free: ``signoff run signoff/NAME.toml --only drc --seed N`` with its own ``--out``, two cores a
draw, each folder removed once ``scripts/drc_windows.py --ledger`` had counted it (the steps of
``make drc-draw``, which came after the release commit). Every draw passed. The ledgers also count
the recorded and release-bar runs' own draws, which drew the same windows at both grades.

The slice: twelve seeded draws (seeds 1 to 12; the first attempts at seeds 7 to 9 were stopped
unfinished to give their cores to the top's draws, not counted, and drawn again later) and the
runs' own draws cover 76 of its 108 windows. The last six draws added 0, 4, 1, 1, 2 and 0 windows,
so the count had stopped falling. The 32 never-drawn windows lie mostly on column 0 and row 0,
the slice's west and south edges, which the sampling does not reach, as in release 2.0's draws of
the same layout.

The top: 23 seeded draws (seeds 1 to 22 and 24; seed 23 was stopped unfinished at 21:31, to end
the work within the session, and is not counted) and the runs' own draws cover 583 of its 736
windows. The first draws added 148, 53 and 33 windows and the last six 11, 11, 7, 10, 6 and 9, so
the count was still falling, slowly, when the draws were stopped. The 153 never-drawn windows
include the slices' interiors, which the top's sampling seldom reaches and which hold the
slice's own layout, drawn in part by the slice's draws.

Both lists of never-drawn windows, by window, and the maps are in ``excerpts/25-release-7.txt``.
Those windows are not checked.

Hand-off
--------

``make handoff`` wrote both levels' views with each grade's constraints (``func``, ``func1200``,
``shift``) and read them back: PASS, no failure. The manifest names 33afd32 and the recorded
runs' reports (its tree differs from the commit only in runs/signoff.csv, which the recorded runs
write). ``make doc-tables DOCS_RUN="run release-7"`` rewrote the slice budgets and the scan chain
table; the pin, macro and outline tables came out unchanged.
