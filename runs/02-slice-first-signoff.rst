First sign-off of the routed slice
==================================

The first whole sign-off ran on the slice routed from commit ``7cfbaf7``. Every
check of the layout, the decks and the timing passed::

    PASS  slack        36 of 36 items passed, 158 s
    PASS  routing      6 of 6 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 237 s
    PASS  drc          3 of 3 items passed, 937 s
    figures: ... setup_slack_ns=0.045423 hold_slack_ns=0.011467 ...
    SIGNOFF FAIL bin_slice (not signed off): 21 passed; failed: coverage, mutants, gatesim, power, ir, record; open: bench

The failures came from the testbench, not from the layout. The workload and
diagonal runs stopped on their throughput bar (92.8% and 88.5% against at least
95%), so coverage, mutants, gate-level simulation and power could not finish,
and the IR drop, which takes its activity from the workload run, was not
measured. The RTL was changed afterwards for the throughput, and the bench's
open rows were cleared with it. The record check wants a row in
``runs/signoff.csv``, which a run with ``--record`` writes.

Because the IR drop went unmeasured, it was checked at once on the same layout
with a passing run for activity (run 03).

==============================  ========
Figure                          Value
==============================  ========
Setup slack, SS                 +45 ps
Hold slack, FF                  +11 ps
Router violations               0
DRC markers beyond stock rules  0
Global route overflow           0
Cell area                       2876 um2
==============================  ========

Unchecked in this run: coverage, mutants, power and IR drop.
