Release 1.2: the init-done interrupt by ECO, run release-4
==========================================================

Release 1.2 adds STATUS[3] INIT_DONE and IRQ_ENABLE[3] (Junglefowl-TE interfaces, section
Registers; Junglefowl-TE binner, section Release 1.2) as a functional ECO on release 1.1's
routed top. The frozen RTL, model, bench and flow still build release 1.1 exactly: the top's
final DEF that make rebuilt in this session was identical to the one of the first rebuild, byte
for byte, and so was the slice's. The ECO lives in ``eco/``: an RTL patch and a test patch that
``make eco-src`` applies to a copy under ``build/eco/src``, the patched synthesis
(``make synth-eco``, the frozen settings), ``eco/eco_cones.py``, which takes the changed
registers' input cones from it, and ``eco/eco_layout.tcl``, which edits release 1.1's final
database.

How the cones are carried
-------------------------

``eco/registers.txt`` names the six registers whose next state the patch changes: the interrupt
register, read data bit 3, and the four new flops (INIT_DONE, the fourth IRQ_ENABLE bit, the
fourth bit of the STATUS clear level and of the frame control's clear-seen register). For each,
the script walks the patched netlist back from its D pin to register outputs, ports and macro
pins. A gate whose cell and inputs equal a gate of the frozen netlist is not copied; the cone
reads that gate's output in the database. Each new flop is the scan twin of its synthesized flop,
on the clock leaf and scan enable net of a sibling of its own group (``irq_enable[2]``,
``status_clear[2]``, ``clear_seen[2]``, ``write_error``), and takes the place before that sibling
in its chain: two flops join core chain 14 and two the control chain 15.

In the layout, every frozen cell is locked while the new cells are legalized at the mean of the
cells they connect to, in room made by taking up the fill around them. A new cell that reads a
buffered signal (a reset, say) is connected to the buffer of that signal's tree nearest to it,
since the synthesized netlist names only the tree's root. The gates that only the two changed
registers' old inputs read are removed. Only the nets whose pins changed lose their wires, the
router routes them again, and the fill that no new cell covers goes back under its own name.

Run release-4
-------------

A clean checkout of e6b3a2f was built from synthesis and judged in one build folder, on 8 threads.
``make signoff SIGNOFF_ARGS=--record`` ran the slice's sign-off, built release 1.1's top and judged
it, built the ECO from it and judged that (``signoff/binner_eco.toml``), and ran ``make
signoff-own`` on release 1.1's layouts and then on the ECO's top. ``signoff run ... --release``
followed for each of the three configurations with its own ``--out``, one at a time (29, 31 and 32
checks passed, the ECO's with its record compared within 2%), with ``make handoff`` (the ECO's top
and the unchanged slice), ``make equiv-top`` and ``make equiv-eco`` beside them. The rebuilt slice
and release 1.1 top gave release-3's figures exactly, and the ECO's final DEF equals that of the
trial in the working build folder byte for byte (its GDS apart from the stream's dates).

The hand-off's read-back passed. Its manifest names e6b3a2f, with the tree not clean for
``runs/signoff.csv`` (rewritten by the recorded runs) and the two tables that ``make
doc-tables-eco DOCS_RUN="run release-4"`` wrote before it, which are committed since. That
manifest looked the binner's files up in release 1.1's sign-off report, so it called the ECO's
layout not judged and its parasitics different. The manifest script now takes the run that
judged each level (``--run binner=binner_eco``), and written again from the same folder it
finds the ECO's DEF and GDS judged and its parasitics equal to sign-off's but for the date.
Excerpts are in ``excerpts/19-release-4.txt``.

==================================  ================  ================  ======================
Figure                              bin_slice         binner (1.1)      binner_eco (1.2)
==================================  ================  ================  ======================
sign-off, recorded run              SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
sign-off, release bars              SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup, ``func`` SS                  +66.0 ps          +13.3 ps          +13.3 ps
hold, FF                            +10.4 ps          +9.4 ps           +9.7 ps
flat setup (own), ``func`` SS       not applicable    +7.0 ps           +5.8 ps
flat hold (own), ``func`` FF        not applicable    +10.3 ps          +10.3 ps
drop                                0.28%             1.86%             1.86%
clock skew at sign-off              16.8 ps           41.8 ps           41.7 ps
mutants caught, all                 26 of 30          29 of 30          29 of 30
mutants caught, control logic       19 of 20          20 of 20          20 of 20
placed cells (no fill or taps)      18,285            27,153            27,221
power (TT, workload)                62.9 mW           289.0 mW          289.0 mW
cells added, removed, resized       not applicable    not applicable    76, 8, 0
cells moved, nets rerouted          not applicable    not applicable    0, 176
==================================  ================  ================  ======================

The frozen check compares the ECO's final DEF with release 1.1's. Ports, pins, pin order,
outline, every placed cell, the clock tree and M8, V8 and M9 are unchanged, but for the eight
swept gates and the four new sinks that the table excepts. Its goals come from the cones as
the patched synthesis gives them (``build/eco/cones.log``): 72 gates and 4 flops, 8 gates of the
frozen netlist that die, and at most 97 nets of the frozen design whose pins change. The run
met them at 76 cells added, 8 removed, none resized or moved, and 176 nets rerouted: 76 new, 8
removed, 69 whose pins changed and 23 neighbours that the router moved, two of them clock
leaves (``clknet_leaf_15_clk`` and ``clknet_leaf_79_clk``). The ``irq`` output net is not among
them. 53 fill cells of new names fill the sites of the swept gates, and the 9,167 fill cells
that were taken up and not covered went back under their own names.

Against release 1.1 the top's setup is unchanged at +13.3 ps (the same ``m_axi_wready`` path into
the write master's clock gate, finding 34) and its hold rose from +9.4 to +9.7 ps. Flat setup fell
from +7.0 to +5.8 ps on the same port path. The port budgets count from the register nearest the
clock's mean arrival, and the four new sinks moved that choice from
``u_frame_control.block_base[29]`` (384.6 ps at SS) to a register of ``u_slice0`` (385.8 ps), so
the budget starts 1.2 ps later. Flat hold stayed at +10.3 ps. The ECO's own paths keep far more at
the flow's placement estimate (``build/eco/layout.log``): INIT_DONE's input 150 ps of setup and 113
ps of hold, clear-seen bit 3 50 ps of hold, and the control domain's new flops at least 340 ps of
setup and 64 ps of hold. Power rose by 0.01 mW. The placed cells are 100,361 in all, 68 more than
release 1.1.

Equivalence: sign-off's equiv and rtl checks pass on the ECO's configuration against the patched
synthesis and RTL (8,212 registers; 110 of 26,208 compare points rest on 20,000 random cycles,
against 104 of 26,196 in release 1.1). ``make equiv-eco`` gave ``Verdict: EQUIVALENT (exit 0)`` on
the ECO's final netlist against the patched RTL, all 1,755 of its compare points proved with
registers free, and ``make equiv-top`` gave the same on release 1.1's.

The patched bench (``eco/tests.patch``) passes all twelve runs in the ECO's sign-off with
release 1.1's figures: throughput 99.4%, one-slice anti-diagonal 96.5%, mask latency 5 at all
four slices. Its mutants catch 29 of 30 over all modules and 20 of 20 in control logic; the
survivor is ``u_slice0.busy`` stuck at 0, as in releases 1.0 and 1.1. Each new check of the bench
was seen to fail on a broken copy of the patched RTL, bench or case file (INIT_DONE never set,
clear winning over set, IRQ_ENABLE[3] ignored, INIT_DONE cleared by a control reset and 14 more);
those copies were run in scratch folders and are not kept.

DRC of the ECO's windows
------------------------

``eco/eco_windows.py`` finds 68 of the die's 736 windows that hold a cell that the ECO adds or
a wire of a net that it reroutes. Besides the sign-off run's own draw (148 windows, which the
release run repeats), six further draws ran with ``--only drc --seed N`` (N from 1 to 6) and
their own ``--out``, on the trial's GDS, which equals this run's apart from its dates. Every
draw passed, with no marker outside the rules that stock blocks break too (14 or 15 of them a draw). Two windows of
the fifth draw held too little metal to be placed on the grid (``scripts/drc_windows.py`` now
counts such a window for no grid cell, where it had refused the folder), and the seven draws
took 351 of the die's windows. They drew 64 of the ECO's 68 windows. The other four were never
checked: 24,15 (x 239.3 to 249.3 um, y 148.6 to 158.5 um) and 26,17, 27,17 and 27,18 (x 259.3
to 279.2 um, y 168.4 to 188.2 um). They hold no new cell, only rerouted wires: the cones' nets
``eco_net_67``, ``eco_net_70`` and ``eco_net_71`` and the frozen nets ``_08112_`` and
``_08113_``, among others. ``excerpts/19-eco-windows.txt`` lists every window with the draws
that took it.

What went wrong on the way
--------------------------

* The first edit list carried 139 gates. INIT_DONE's cone ran through the frame state machine's
  next-state logic, which the patched synthesis had shaped differently from the frozen one, and
  so read the primitive link's ports, the write master's counters and the entry queue's count.
  Its gates were placed across the die, and the estimate read -534 ps into INIT_DONE's D. Two
  changes followed. The cones now stop at any gate that the frozen netlist has with the same
  cell and inputs (139 to 95 gates). The RTL patch writes INIT_DONE's set as INIT_BUSY and the
  slices' idle term, which is the state machine's step from INIT to IDLE and the words of the
  specification, so the cone no longer passes the whole next-state logic (95 to 72 gates).
* The ECO script's own table of edited nets took the name under which the shared ECO steps
  (flow/eco_steps.tcl) record the nets' pins. Every net then counted as touched, the wires of
  28,985 nets were taken off, and the router's first pass left 3,356 violations. The table has
  a name of its own now, and 69 nets lose their wires.
* The new cells that read the control reset hung on the synchronizer's output net, the root of
  its tree, and the slew there reached 336 ps against the 320 ps limit. Each new input that reads
  a buffered signal now reads the buffer of the tree nearest to it (five inputs).
* That search first went through the cones' own inverters and closed a loop at the reset's
  inverter chain. Sign-off's structure and equivalence checks failed on it (a loop through
  eco_net_68 and eco_net_69, and two registers' next states). The search now passes frozen
  cells only.
* The bench opens its case files under tests/cases of the folder that it runs in, the project's
  root, so in sign-off the patched bench read the frozen case files and missed status.hex. The
  patched bench takes the folder from ``+cases``, which the ECO's design file gives.
* The sign-off command's bench takes at most twelve runs, so the new checks went into the
  registers and resets runs rather than a thirteenth.
* The slice's timing views and their insertion files were two targets, one with an empty
  recipe, so every make after the views counted the top's clock tree and all that followed out
  of date. They are one target now.

Not run: DRC on the ECO's windows that no draw took, a bench run that cuts a STATUS[3] write by
a control reset or applies the two resets apart (both rest on the review's simulation on a
copy, design review rows 44 and 45), and any measure of crosstalk, which neither the flow nor
the sign-off analyses.
