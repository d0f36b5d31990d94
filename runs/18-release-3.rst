Release 1.1: run release-3
==========================

A clean checkout of 9ea6f0a (the placed-cell recovery of record 17 and the slice outline of
118.422 x 85.32 um) was built from synthesis and judged in one build folder, on 8 threads.
``make signoff SIGNOFF_ARGS=--record`` ran the slice's sign-off, the top's stages and the
top's sign-off. During the top's sign-off a ``make equiv-top`` in the same folder, from a copy of
the make include with a later change, took the include as newer than the top's netlist and
rebuilt the top's stages under the running sign-off. That run was stopped, and ``make
signoff-top SIGNOFF_ARGS=--record`` ran again from the committed files, which rebuilt the top's
stages once more and judged them. The rebuilt top's final DEF and SPEF equal, apart from their
dates, those of an independent trial of the same flow at 8 threads (trial 7 of record 17), so the
stages repeat exactly. ``make signoff-own`` followed. The release runs, ``signoff run ...
--release`` for each level with its own ``--out``, ``make handoff``, ``make equiv-top``, three
further DRC draws at each level and ``make doc-tables DOCS_RUN="run release-3"`` came after.
Excerpts are in ``excerpts/18-release-3.txt``.

==================================  ==============  =========================
Figure                              bin_slice       binner
==================================  ==============  =========================
sign-off, recorded run              SIGNOFF PASS    SIGNOFF PASS
sign-off, release bars              SIGNOFF PASS    SIGNOFF PASS
setup, ``func`` SS                  +66.0 ps        +13.3 ps
hold, FF                            +10.4 ps        +9.4 ps
flat setup (own), ``func`` SS / FF  not applicable  +7.0 / +164.3 ps
flat hold (own), ``func`` SS / FF   not applicable  +22.0 / +10.3 ps
drop                                0.28%           1.86% (2.14% both levels)
clock skew at sign-off              16.8 ps         41.8 ps
mutants caught                      26 of 30        29 of 30
placed cells (no fill or taps)      18,285          27,153 (100,293 in all)
power (TT, workload)                62.9 mW         289.0 mW
logic's power (less the macros)     5.49 mW         9.77 mW
==================================  ==============  =========================

Against run release-2 (c55feb0): placed cells 19,657 to 18,285 in the slice and 37,096 to
27,153 at the top, 115,724 to 100,293 in all. Slice setup +45.4 to +66.0 ps, slice hold +10.8 to
+10.4 ps, top hold +9.9 to +9.4 ps, flat timing +6.9 and +10.2 ps to +7.0 and +10.3 ps. The
logic's power at TT (the sign-off power less the macros' and, at the top, the slices' estimate)
fell from 5.57 to 5.49 mW in the slice and from 10.78 to 9.77 mW at the top. The top's register
clock spread at SS fell from 59.0 to 45.5 ps (clock report), and its SRAMs are clocked 58 ps
ahead of the registers' mean at SS and 32 ps at FF.

The top's setup fell from +17.0 to +13.3 ps, 0.7 ps beyond the 3 ps that the release allowed.
The worst path runs from ``m_axi_wready``, whose 490 ps input budget counts from the clock of the
write master's gated registers (381.5 ps at SS), through 117 ps of logic to the enable of the
write master's clock gate, which stands ahead of its branch and is clocked at 201.8 ps. In
release-2 the worst end was the same budget into ``m_axi_wvalid`` at +17.0 ps. The path's slack
is set by the port budget and the gate's place in the tree, not by the cells that the release
took out, and the 9,943 cells and 1 mW that the top gave up are taken to be worth the 3.7 ps.

Equivalence: ``make equiv-top`` on run release-3's final netlist of the top gave ``Verdict:
EQUIVALENT (exit 0)``, with registers free, ``scan_en`` and ``test_mode`` held at 0, the
slices and SRAMs compared at their pins (8 boxes), and 642,059 fill and tap instances dropped
from the netlist. It proved all 1,755 of its compare points (outputs, box pins and register
inputs, counted otherwise than sign-off's 26,196). On a trial netlist a run that pairs registers
one to one ended with no answer (registers without a partner in the netlist), so the 104 points
of sign-off's note are not proved bit by bit; a copy with one inverter changed to a buffer
ahead of a write-master register failed with a difference at ``m_axi_wdata[0]``.

DRC: three further draws at each level, ``signoff run ... --only drc --seed N --out ...`` with N
of 1, 2 and 3, on this run's layouts. Every draw passed: the slice's on 36 of its 108 windows
each (29,632 to 30,756 markers in the 11 rules that stock blocks break too, not judged), the
binner's on 148 of its 736 (124,904 to 126,898 such markers in 15 rules). ``scripts/drc_windows.py``
places each drawn window on the die's grid from its clip. With the sign-off run's own draw, which
the release run repeats, the four draws covered 59 of the slice's 108 windows (55%) and 265 of the
binner's 736 (36%). The draws overlap more than four independent draws of a third or a fifth
would, and the other windows were never checked. The binner's three draws shared their folders
with a second invocation that stopped at once with ``SIGNOFF ERROR`` (another run using the
folder), whose line stands at the head of their logs; the draws themselves ran to the end.

Not run: the bench at 768 tiles a slice, DRC on the windows that no draw took, and any check of
the GDS beyond the sign-off command's and the hand-off's own.
