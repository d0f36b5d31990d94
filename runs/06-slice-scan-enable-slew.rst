Scan enable slew and port hold
==============================

The second whole sign-off ran on the slice routed from commit ``4ee9cfd``, with
the denser grid of run 03 and the RTL whose bench passes. Everything passed
but the electrical check::

    FAIL  electrical   11 of 13 items passed, 152 s
            fail slew/func/SS: 12 pins over; worst rebuffer40/A 0.3354 ns (at most 0.32), rebuffer42/A 0.3354 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 1034 s
    figures: ... power_mw=62.799 ... setup_slack_ns=0.048466 hold_slack_ns=0.00478 ...
    SIGNOFF FAIL bin_slice (not signed off): 26 passed; failed: electrical

The twelve pins are one net of the ``scan_en`` tree: an INVx1 driving eleven
inverters and 8 fF of wire. Both modes hold ``scan_en`` (and ``test_mode``)
constant by case analysis, so the repairs in the flow took these nets for
constants and never looked at their slew, while sign-off holds every net to
the limit. The route stage now lifts the two cases for one ``repair_design``
with a margin of 10% on slew and load, and reads the constraints again after
it. The finishing stage reports the limits the same way.

Hold passed, but by 4.8 ps at the fast corner, on the paths from ``scan_in``
and the update ports into their first registers. The flow had kept 15 ps on
its own estimates. Both repairs now keep 25 ps, which costs 156 um2 of hold
buffers (the flow's utilization goes from 50% to 52%).

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Slew over the limit    12 pins     0
Setup slack, SS        +48 ps      +42 ps
Hold slack, FF         +4.8 ps     +13.7 ps
Design area            5553 um2    5709 um2
=====================  ==========  ==========

The figures after the fix come from ``--only slack,electrical,clocks`` on the
new layout. The whole run follows in run 08.
