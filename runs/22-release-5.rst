Release 2.0 candidate with moved pins, run release-5
====================================================

Run release-5 judged the layout of trial-1200-3 (record 21) from a clean checkout of d0cd02e,
built and judged in one build folder, the flow on 8 threads and sign-off on 12: ``make signoff
SIGNOFF_ARGS=--record`` ran the slice at both grades, the top at both grades and ``make
signoff-own`` at 889 and 833 ps, in 116 minutes. The slice's and the top's final DEFs equal those
of trial-1200-3 in the working build folder byte for byte.

A first attempt on 7b841b3 stopped in the slice's grade run: every check but lock failed with
"there is no file build/designs/bin_slice_1200.json". The slice's sign-off rule named the grade's
design files in its prerequisites before the variable that lists them was set, so make expanded
it empty; the working build had made the files by hand. d0cd02e sets the variable first.

Results
-------

All four configurations passed, and the own checks passed at both periods (10 of 10):

==========================================  ==============  ==============  ==============  ==============
Figure                                      bin_slice       bin_slice_1200  binner          binner_1200
==========================================  ==============  ==============  ==============  ==============
sign-off, recorded run                      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
checks passed                               28              28              30              30
setup, SS (ps)                              +88.9           +51.6           +74.3           +18.3
hold (ps)                                   +10.0           +10.0           +5.8            +5.8
flat setup / hold, own check (ps)           \               \               +57.8 / +10.1   +1.8 / +10.1
power, TT workload (mW)                     62.9            67.1            306.1           308.6
IR drop                                     0.28%           0.29%           1.99%           1.99%
placed cells                                19,185          19,185          28,367          28,367
==========================================  ==============  ==============  ==============  ==============

What it found
-------------

The integration notes' pin table, written again from this layout by ``make doc-tables``, differed
from release 1.2's in most rows. Against release 1.2's final DEFs, 966 of the top's 1,036 pins
and 125 of the slice's 130 had moved: each level's pin placer picks the pins' places by the cells
that they connect to, and the grade's netlists differ. Release 2.0 must keep release 1.2's pins
and pin order, so that the faster part drops into the same place, so this layout was not
released. The ``--release`` runs that had started were stopped, as were the hand-off and the
census beside them.

1550904 places every signal pin of both levels where release 1.2 has it (``constraints/pins/``,
written by ``scripts/pin_positions.py`` from release 1.2's final DEFs). Trial 4 with those pins,
in the working build folder: the slice +50.9 ps setup and +10.7 ps hold in the flow; the top in
sign-off's slack check at 0.833 ns +11.6 ps setup and +1.1 ps hold (a shift-mode path from
``s_axil_wdata`` into the register block at FF), flat +2.6 / +10.1 ps. Record 23 gives the
release run of that commit.

The DRC draws of this layout (record 23 counts the method) covered 69 of the slice's 108 windows
in eight seeded draws and the sign-off runs' own; they judged a layout that was not released.
