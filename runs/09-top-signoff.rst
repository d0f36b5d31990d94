Second whole sign-off of the top
================================

The top was rebuilt with the fixes of run 07 (slices placed right in the stream, M6 straps over
the SRAMs, the structure entries for the tied AXI outputs and the unread low address bits, the
shift-mode crossing entry dropped), from the scripts of commit ``6ebeda6`` and the RTL frozen at
``a3a702e``, and merged with the signed-off slice of run 08. Every check passed except two::

    PASS   mutants      2 of 2 items passed
    PASS   gatesim      24 of 24 items passed
    PASS   lvs          7 of 7 items passed
    PASS   slack        36 of 36 items passed
    PASS   levels       1 of 1 items passed
    FAIL   ir           0 of 2 items passed
            fail drop/VDD: 12.932 % (at most 2.4), 90.5 mV at u_slice1 (211.49, 43.884)
            fail drop/VSS: 4.9147 % (at most 2.4), 34.4 mV at u_slice2 (84.45, 203.469)
    FAIL   drc          3 of 4 items passed
            fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (148.67, 210.43) ...

With M6 straps over the SRAMs the drop there fell away, and the worst drop moved into the slices,
which draw about 63 mW each through their M6 pins. The top feeds them through M7 straps and
1.6 um M8 and M9 straps at a 20 um pitch, and that mesh is too thin for the slices' current. A
wider M8 and M9 mesh (2 um straps at a 10 um pitch) was being tried when this record was
written, and has no result here. The 16 M4 spacing markers lie in the channel beside the west
edge of ``u_slice3``; their cause was not read. Both stand in signoff/pending.

==============================  ==============  ==============
Figure                          Run 07          This run
==============================  ==============  ==============
Setup slack, SS                 +29.0 ps        +37.1 ps
Hold slack, all corners         +14.8 ps        +14.5 ps
Clock skew / latency            30 / 339 ps     49 / 367 ps
Static drop, VDD / VSS          11.7 / 13.9%    12.9 / 4.9%
DRC markers beyond stock        378,690         16
LVS                             fail            pass
Placed cells (top)              38,373          37,721
Cells, both levels              not judged      94,486
Power (TT, workload)            not judged      289 mW
==============================  ==============  ==============

Power and drop rest on the macros' Liberty figures and the specification's estimates, and the
DRC deck ran on a sample of the die's windows, so those figures are estimates. The excerpt of
the report is runs/excerpts/09-top-signoff.txt.
