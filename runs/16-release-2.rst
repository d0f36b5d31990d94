Release 1.0: run release-2
==========================

A clean checkout of c55feb0 (the head-bank rule, the balanced top tree with its slice clock
buffers, the channel fix and the new bench frames) was built from synthesis and judged in one
build folder, on 8 threads. ``make signoff-slice`` and ``make signoff-top`` ran with
``SIGNOFF_ARGS=--record``, and ``make signoff-own`` ran before them (its target check failed
then only for want of the sign-off reports) and again after them. The release runs, ``signoff
run ... --release`` for each level with its own ``--out``, judged the same layouts against the
recorded figures. ``make handoff`` and ``make doc-tables DOCS_RUN="run release-2"`` followed.
Excerpts are in ``excerpts/16-release-2.txt``.

==================================  ==============  =========================
Figure                              bin_slice       binner
==================================  ==============  =========================
sign-off, recorded run              SIGNOFF PASS    SIGNOFF PASS
sign-off, release bars              SIGNOFF PASS    SIGNOFF PASS
setup, ``func`` SS                  +45.4 ps        +17.0 ps
hold, FF                            +10.8 ps        +9.9 ps
flat setup (own), ``func`` SS / FF  not applicable  +6.9 / +162.5 ps
flat hold (own), ``func`` SS / FF   not applicable  +27.8 / +10.2 ps
drop                                0.28%           1.85% (2.13% both levels)
clock skew at sign-off              20.6 ps         53.4 ps
mutants caught                      26 of 30        29 of 30
placed cells (no fill or taps)      19,657          37,096
power (TT, workload)                62.9 mW         290.4 mW
==================================  ==============  =========================

Against run 14 (df197fb, the same design but for the head-bank rule, the tree and the bench),
the top's setup rose from +3.1 to +17.0 ps, its register spread at SS fell from 174.6 to
59.0 ps, flat timing went from -43.0 to +6.9 ps, the channels from 12.02 to 11.98 um, and the
top's placed cells from 39,195 to 37,096. The slice's setup rose from +35.8 to +45.4 ps with the
new rule's wiring.

The top's mutant of the coverage engine (a box of span 2 taken for one slice) is now caught by
``test=latency``. ``u_slice0.busy`` stuck at 0 survives, and five mutants of the slice survive,
each with the reason given in the README. The hand-off read-back passed with no failure. The
manifest names c55feb0 and notes that runs/signoff.csv differed from it, since the recorded run
had just rewritten that file; it is committed after the run.

Not run: the bench at 768 tiles a slice, DRC on the windows that the sign-off command did not
draw, and any check of the GDS beyond the sign-off command's and the hand-off's own.
