Sign-off of the finished slice
==============================

The slice was built again from synthesis on commit ``594b26c``, with the
repairs of run 06, and signed off whole on commit ``5469df4``, whose slice RTL
is the same (only the testbench changed). Every check passed::

    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  drc          3 of 3 items passed, 938 s
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1018 s
    figures: ... cell_area_um2=3037.6 ... power_mw=62.808 ... setup_slack_ns=0.041518 hold_slack_ns=0.013692 ...
    SIGNOFF PASS bin_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run was made with ``--record``, and ``runs/signoff.csv`` holds its main
figures for the record check of later runs.

The macros' clock pins hang on the leaf level of the register tree. On the
extracted slice they reach their clock 6 to 20 ps after the registers' mean
at the slow corner (midway between early and late arrival) and 4 to 13 ps
after it at the fast corner, as the flow's own timer reads them.

=========================  ============  ============
Figure                     Run 06        This run
=========================  ============  ============
Setup slack, SS            +48 ps        +42 ps
Hold slack, FF             +4.8 ps       +13.7 ps
Hold slack, TT / SS        +13 / +23 ps  +24 / +39 ps
Slew over the limit        12 pins       0
Static drop, each rail     0.28%         0.28%
Power                      62.8 mW       62.8 mW
Clock skew                 18 ps         18 ps
Placed cells               21238         23402
Cell area                  2882 um2      3038 um2
Utilization (sign-off's)   55.1%         56.6%
=========================  ============  ============

Sign-off counts utilization as cells, taps and macros over the rows' area, and
the rows stop short of the east mask column, so it reads 56.6% where the
placer reads 52%. Paths through the mask and head macros rest on their
typical-only views, and power and drop on the Liberty estimate of the macros
plus the specification's figures, so those figures are estimates. The DRC deck
ran on 36 of the die's 117 windows.
