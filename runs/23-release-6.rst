Release 2.0: both grades on one layout with release 1.2's pins, run release-6
=============================================================================

Release 2.0 is release 1.2's function from its own sources, with the write port and the
primitive link changed so that no input of the fabric or the link reaches a clock-gate enable
(records 20 and 21), closed at 0.833 ns with every signal pin where release 1.2 has it (record
22), and judged at 1.125 GHz by ``bin_slice`` and ``binner`` and at 1.2 GHz by
``bin_slice_1200`` and ``binner_1200``.

Run release-6
-------------

A clean checkout of 1550904 was built from synthesis and judged in one build folder, the flow on
8 threads and sign-off on 12: ``make signoff SIGNOFF_ARGS=--record`` ran the slice at both
grades, the top at both grades and ``make signoff-own`` at 889 and 833 ps. ``signoff run
signoff/NAME.toml --release`` for each configuration, with its own ``--out`` and one at a time,
followed, in the order ``bin_slice``, ``binner``, ``bin_slice_1200``, ``binner_1200``. ``make handoff``, ``make census-slice census-top`` and ``make
equiv-top`` ran beside the sign-off runs in the same folder once the layouts were built. The
slice's and the top's final DEFs equal those of trial 4 in the working build folder byte for byte,
so the seeded DRC draws ran there (the census of the working build equals the release's). ``make signoff-port-gates``, which came after 1550904 (df7778a), ran
on the release's final netlist.

Results
-------

All four configurations passed in the recorded run, and the own checks passed at both periods
(10 of 10). Against release 1.2 (run release-4, the ECO's top at 1.125 GHz):

==========================================  =================  ==============  ==============  ==============  ==============
Figure                                      1.2 (rel.-4)       bin_slice       bin_slice_1200  binner          binner_1200
==========================================  =================  ==============  ==============  ==============  ==============
sign-off, recorded run                      PASS               SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                               28 / 31            28              28              30              30
slice setup, SS (ps)                        +66.0              +92.9           +57.3           \               \
top setup, SS (ps)                          +13.3              \               \               +67.6           +11.6
hold, FF (ps)                               +10.4 / +9.7       +10.0           +10.0           +1.1 (shift)    +1.1 (shift)
flat setup / hold, own check (ps)           +5.8 / +10.3       \               \               +58.6 / +5.0    +2.6 / +5.0
power, TT workload (mW)                     62.9 / 289.0       62.9            67.1            289.7 [#]_      308.9
IR drop, the level / both (own check)       0.28 / 2.14%       0.28%           0.29%           1.87% / 2.14%   1.99% / 2.28%
SLVT share (own check)                      5.1 / 5.7%         4.7%            4.7%            5.3%            5.3%
placed cells                                18,285 / 27,221    19,155          19,155          29,584          29,584
==========================================  =================  ==============  ==============  ==============  ==============

.. [#] From ``binner`` recorded again with its slice report named (section Release bars). The first
   recorded run had counted the slices at the 1.2 GHz grade's power, 306.4 mW and a drop of 1.99%
   (2.26% for both levels in the own check at 889 ps); the own target check at 889 ps was run again
   on the new report and passed with 2.14%.

Flat hold is the worst over both modes: +10.1 ps in ``func`` and +5.0 ps in ``shift`` at FF.
The bench gave 99.4% and 98.5% throughput, 96.5% for the one-slice anti-diagonal frames and a
mask latency of 5 at every slice, at each grade's period. The slice's utilization is 53.07%
(5,362 um2 of cells, taps and macros on 10,104 um2) by the own check, 25 um2 of the 119 um2
that the plan left for the grade's growth. The top's worst setup end at both grades is
``m_axi_wready`` into ``m_axi_wdata``, a register, not a clock-gate enable.
``make signoff-port-gates`` (df7778a) on the release's final netlist: no ``m_axi_`` or
``prim_`` input reaches a clock-gate enable, and the longest path of any holds five logic cells
(``m_axi_awready``, 40 registers) against the check's six. The sign-off equivalence notes that
105 of the top's 26,007 compare points rest on 20,000 random cycles.

The thinnest margins are the top's hold, +1.1 ps at FF in shift mode from ``s_axil_wdata`` into
the register block's write data (the flow's repair on its own extraction read about 9 ps more),
and flat setup at 0.833 ns, +2.6 ps on ``m_axi_wready`` into the write data register (design
review row 72). With release 1.2's pins the top's worst hold moved from the frame control's
shift path (+5.8 ps in run release-5) to these AXI4-Lite inputs.

Placed cells
------------

``make census-slice`` and ``make census-top`` in the release's folder give 19,155 cells a slice and 29,584 at the top, 106,204 in all against release 1.2's
100,361 (+5,843) and the specification's estimate of about 104,000. By cause:

===========================================  ============  ============  ============  ============
Class (placed cells)                         slice, 1.1    slice, 2.0    top, 1.1      top, 2.0
===========================================  ============  ============  ============  ============
logic from synthesis                         13,728        14,099        13,928        14,721
logic rebuilt by repair                      0             539           208           92
flops, scan flops included                   2,933         2,933         8,208         8,145
clock gates                                  22            22            61            60
clock tree                                   138           156           510           537
port buffers                                 122           122           998           995
repeaters and repair buffers                 1,192         1,141         2,258         2,203
hold buffers                                 118           111           928           2,777
ties                                         32            32            54            54
all                                          18,285        19,155        27,153        29,584
===========================================  ============  ============  ============  ============

The columns for release 1.1 are record 17's census of run release-3; release 1.2's top is that
top with 76 cells added and 8 removed (27,221), and its slice is release 1.1's. The slice grew by
870 cells: synthesis at 833 ps gave 371 more gates, and the tree stage's repair rebuilt 539 gates
for speed where release 1.1 rebuilt none. The top grew by 2,363 over release 1.2: against release
1.1's census, 1,849 more hold buffers and 793 more gates from synthesis (the write master's
ungated registers and lane logic, about 500 at synthesis, the rest synthesis at the shorter
period and release 1.2's interrupt), with 116 fewer repair-rebuilt gates and 63 fewer flops.
The hold buffers stand mostly on paths that release 1.1 padded little: the register block into
the frame control (588, the ``ctrl_clk`` to ``clk`` crossings), the gatherer into the staging
SRAMs (427), inside the entry queue (349), inside the write master (302) and from the ``prim_``
ports into the input link (281). The new layout's top tree clocks those capturing registers later
against their launches than release 1.1's did, and the repair pads every end under 10 ps; a tree
that balanced them would save most of the 1,849, which was not tried in this release.

DRC windows
-----------

The sign-off runs draw 36 of the slice's 108 windows and 148 of the top's 736 (the recorded
runs of both grades drew the same windows). Seeded draws (``signoff run signoff/bin_slice.toml
--only drc --seed N`` and the binner's, each with its own ``--out``) ran on the working build's
layouts, which equal the release's, beside the release's runs, on two cores each. Each window
takes about 1.3 minutes of one core; the slice's draws took 20 to 30 minutes and a top draw about
two hours on a loaded machine. Every draw passed. Counted by ``scripts/drc_windows.py --missing``
when this record was written, the slice's seeds 1 to 4 and the sign-off runs' own draws covered
64 of the slice's 108 windows; the slice's never-drawn windows are listed in
``excerpts/23-release-6.txt``, all of row 0 (the south edge) among them. Further draws of the
slice added few windows: in run release-5's layout, ten draws covered 69. The top's seed 1 and the
sign-off runs' draw covered 203 of its 736 windows; its seed 2 was stopped to leave the cores to
the release-bar runs, and the slice's seed 5 ended unfinished when the disk filled at 15:35. The top's 533 never-drawn windows are listed there by
window too. Drawing every window is left open (finding 52).

Release bars
------------

The ``--release`` runs started at 14:26, after the recorded runs, in the order ``bin_slice``,
``binner``, ``bin_slice_1200``, ``binner_1200``.

- ``bin_slice``: SIGNOFF PASS, 29 checks, the record compared within its bounds.
- ``binner``: SIGNOFF FAIL on ``record`` alone (30 passed): ``power_mw`` 289.72 against the
  recorded 306.43. ``binner.toml`` named no slice report, and the sign-off takes the latest slice
  run in the build folder: in ``make signoff`` that was ``bin_slice_1200``, so the recorded
  ``binner`` run counted each slice at the 1.2 GHz grade's 67.07 mW and took its levels check
  from that run, while the release-bar run, after ``bin_slice``'s release-bar run, counted the
  1.125 GHz slice's 62.95 mW. Every other check passed in both. f1d9822 names
  ``build/signoff/bin_slice/report.json`` in ``binner.toml``, as ``binner_1200.toml`` already
  named its grade's. Only that file differs from 1550904 in what the runs read, so ``binner``
  was recorded again in the same folder with f1d9822's ``binner.toml`` and judged again under
  the release bars; the results follow below as they ended.
- ``bin_slice_1200``: SIGNOFF PASS, 29 checks, the record compared within its bounds.
- ``binner``, recorded again with f1d9822's ``binner.toml``: SIGNOFF PASS, 30 checks, each slice
  counted at 62.95 mW, power 289.7 mW, drop 1.87%; every timing figure as in the first recorded
  run.
- ``binner`` under the release bars, second run: its first attempt ended at 15:35 when the disk
  of the machine filled (the seeded DRC draws' window streams), and it started again at 15:36.
  SIGNOFF PASS, 31 checks, the record compared within its bounds.
- ``binner_1200`` under the release bars started at 16:04 and had not ended when this record was
  last written, near the end of the session; its recorded run passed (30 checks). It is not
  counted as run.
Hand-off
--------

``make handoff`` ran in the release's build folder from 13:25 to 14:48, beside the sign-off
runs: GDS, LEF, Liberty at three corners, netlists with and without physical cells, SPEF and the
constraints of each grade (modes ``func`` at 889 ps, ``func1200`` at 833 ps and ``shift``), each
read back. The read-back passed with no failure; its sessions time the slice at +92.9 ps in
``func`` and +57.3 ps in ``func1200`` at SS, as sign-off does. The manifest names 1550904, with
the tree not clean for ``runs/signoff.csv`` alone (rewritten by the recorded runs), and finds
each level's DEF and GDS to be the files that sign-off judged. ``make equiv-top`` proved the
top's final netlist equivalent to its RTL (registers free, slices and SRAMs compared at their
pins).
