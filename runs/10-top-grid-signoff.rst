Top sign-off with the wide M8 and M9 mesh
=========================================

Run 09 left the static drop at 12.9% on VDD and 4.9% on VSS, worst inside the
slices, which draw 63 mW each in their own run. The top fed them through 1.6 um
M8 and M9 straps every 20 um, and each bump through a single point of its
strap. The rules allow M8 and M9 straps up to 2 um wide, and those layers carry
no signals, so the grid now runs 2 um straps of alternating nets every 5 um on
both layers, and each 16 um pad covers two VDD straps and one VSS strap. The
sign-off file takes the supply at three points along each strap of the pad's
own net, as the grid places them. A power and drop run on that layout
(``--only power,ir``) passed, and the top was then rebuilt from synthesis at
commit ``e0d53d2`` and judged whole (57 minutes on six cores)::

    PASS  slack        36 of 36 items passed, 786 s
    PASS  clocks       13 of 13 items passed, 1240 s
    PASS  lvs          7 of 7 items passed, 938 s
    PASS  routing      6 of 6 items passed, 1658 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  ir           2 of 4 items passed, 1452 s
            fail pending/drop/VDD: nothing fails under the pending row binner:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row binner:ir:drop/VSS: remove the row
    OPEN  drc          3 of 4 items passed, 3422 s
            fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (148.67, 210.43) ...
    SIGNOFF FAIL binner (not signed off): 27 passed; failed: ir; open: drc

The drop itself passed (VDD 1.69%, 11.8 mV at ``u_slice1``; VSS 2.26%,
15.8 mV at ``u_slice0``), so the two pending rows of run 09 were removed, and
the remaining failure was those rows alone. A second whole run on the same
layout with the new pending list (59 minutes) confirmed it, with the record
check now compared::

    PASS  ir           2 of 2 items passed, 1788 s
    OPEN  drc          3 of 4 items passed, 3502 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN binner (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The 16 M4 markers were read from the merged GDS. They lie inside ``u_slice3``
(R180), at slice coordinates x 119.26 to 119.29 and y 19.8 to 38.3, every
2.304 um: the slice's own M4 wire ends stop 37 nm short of its VIA45 landing
pads on the same track, against 40 nm. The top's router cannot reach there,
since the slice's abstract blocks M4 over the whole slice. The slice's own
run draws a sample of its windows and passed without them, so they belong to
the slice's routing and stand in signoff/pending for it.

==============================  ==============  ==============
Figure                          Run 09          This run
==============================  ==============  ==============
Setup slack, SS                 +37.1 ps        +37.0 ps
Hold slack, FF (both modes)     +14.5 ps        +14.5 ps
Clock latency / skew            367 / 49 ps     369 / 48 ps
Port skew                       38 ps           38 ps
Static drop, VDD                12.9%           1.69%
Static drop, VSS                4.9%            2.26%
DRC markers beyond stock        16              16
Placed cells (top)              37,721          37,759
Router violations               0               0
==============================  ==============  ==============

Power and drop rest on the SRAMs' estimated power and the slices' own run, and
the DRC deck ran on 175 of the die's 875 windows, so both are estimates. The
antenna check had nothing to judge.
