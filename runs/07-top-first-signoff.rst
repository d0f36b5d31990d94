First whole sign-off of the top
===============================

The top was rebuilt from synthesis at commit ``91f05ab`` on the slice's views of
01:09 and judged by a whole run (52 minutes on six cores)::

    PASS  slack        36 of 36 items passed, 639 s
    PASS  clocks       13 of 13 items passed, 1473 s
    PASS  routing      6 of 6 items passed, 1516 s
    FAIL  structure    4 of 6 items passed, 64 s
            fail constant_output: 24 constant outputs not listed under [[allow]] ...
            fail unread_input: 4 unread inputs not listed under [[allow]] ...
    FAIL  crossings    3 of 4 items passed, 158 s
            fail other/rst_n: rst_n, ctrl_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  lvs          1 of 3 items passed, 573 s
            fail gds/cells: 6 cells differ between the GDS and the database: u_slice1 (bin_slice) is not at its place ...
    ERROR mutants      0 of 1 items passed, 1095 s
            error run: with no mutant on, run test=latency of binner_tb does not pass on the RTL as Yosys reads it:
                  BENCH FAIL cycle 879: block 21 beat 2 strobes ffffffffffffffff, expected 00000000ffffffff
    FAIL  ir           0 of 2 items passed, 1992 s
            fail drop/VDD: 11.651 % (at most 2.4), 81.6 mV at u_staging0.u_macro (286.585, 129.48)
            fail drop/VSS: 13.946 % (at most 2.4), 97.6 mV at u_staging1.u_macro (286.585, 182.064)
    FAIL  drc          2 of 66 items passed, 3092 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bin_slice: no run of its own has judged this GDS
    figures: setup_slack_ns=0.029007 hold_slack_ns=0.014834 clock_latency_ns=0.339 clock_skew_ns=0.030
             clock_slew_ps=27.3 placed_cells=38373 router_violations=0 ir_drop_pct=13.946

Timing, the clocks, routing, placement, the grid, equivalence and the gate-level
runs passed. The failures had five causes.

The stream placed the three turned slices off their places. The stream script
handed its reader the slice abstract by a relative path, which the reader takes
from the DEF's folder; it found no macro, gave the slice no size, and put each
turned instance at its DEF corner as if that were its origin. LVS and the DRC
deck (whose 378,690 markers lie where the misplaced slices overlap the spine's
cells) both saw that. The script now gives every LEF by its full path and stops
on a missing one.

The static drop reached 82 mV on VDD and 98 mV on VSS at the staging macros,
and 40 to 75 mV in the spine around the four SRAMs. The power grid had left M6
free of straps over the SRAMs, so their M4 pins and the cells beside them drew
current through the 0.12 um M5 straps to the macros' edges. The M6 straps now
cross the SRAMs as elsewhere. Away from the SRAMs the mesh dropped 3 to 20 mV
from the 27 bump points.

The structure check wants the 24 outputs that the protocol ties (burst fields,
aligned address bits, OKAY responses) and the four low address bits of the
word-aligned registers listed with a reason, and the crossing entry for shift
mode matched nothing, since sign-off does not search shift mode for crossings.
Both were configuration, fixed in the sign-off file.

The mutation run failed on the RTL as Yosys reads it, in the tag table's record
count (the half strobes of an odd-sized block). That is an RTL fault, which
commit ``a3a702e`` addressed after this build. The levels check failed because
the slice's own whole run had not judged the slice GDS that this top merged.

==============================  ==============
Figure                          This run
==============================  ==============
Setup slack, SS                 +29.0 ps
Hold slack, FF (both modes)     +14.8 ps
Clock insertion, clk, SS        338 ps
Clock skew                      30 ps
Clock slew                      27 ps
Placed cells                    38,373
Router violations               0
Global route overflow           0
Static drop                     13.9%
==============================  ==============

The DRC figures of this run describe the misplaced slices, not the layout. The
antenna check had nothing to judge (the kit has no antenna rules).
