ECO stage and hold margins
==========================

The first full pass kept 25 ps of hold margin in the slice's repairs and 15 ps in the top's, on
top of the 8 ps of uncertainty, because sign-off's extraction read some paths worse than the
flow's estimates. A new stage between routing and finishing (``eco``, at both levels) extracts
the routed database with the rules and cut resistances that sign-off uses, reads the constraints
again after the parasitics as sign-off does, repairs slew, load, setup and hold on the extracted
wires with margins of a few ps, legalizes only the cells it changed, reroutes the nets they
touch, and reports on a fresh extraction. On the slice of the first full pass it read hold
within 0.1 ps of sign-off (13.75 against 13.69 ps) and setup 7 ps worse (34.2 against 41.5 ps).
Without reading the constraints again after the parasitics, the input ports' hold read 6 ps too
good.

The gap between estimate and extraction, at the 200 ends that extraction reads worst on the
first full pass's routed databases (ps, estimate less extraction):

=====================================  =========  ===============  ======
Level and estimate                     largest    90th percentile  mean
=====================================  =========  ===============  ======
slice hold, global route               13.5       5.1              1.4
slice hold, placement                  19.7       2.8              0.5
top hold, global route                 6.1        0.3              0.0
top hold, placement                    10.2       0.4              0.0
=====================================  =========  ===============  ======

The largest slice gaps lie at input-port registers (``port_upd_index[9]``, 26.1 ps estimated and
13.7 extracted) and the head SRAMs' inputs. For setup the estimates err on the safe side (slice
20.4 estimated, 34.2 extracted). The margins became 10 ps at the slice's tree and global route,
5 ps in its ECO, 6 ps at the top's tree and global route and 3 ps in its ECO (the plan, Hold
margins).

Trial on the first full pass's layouts (the slice's ECO at 5 ps, the top's at 3 ps; placed
cells without fill, taps and macros):

====================================  ============  ============  ============  ============
Cause                                 slice before  slice after   top before    top after
====================================  ============  ============  ============  ============
hold buffers                          3,842         1,549         6,592         4,042
repeaters and repair buffers          1,259         1,256         7,578         7,623
port buffers                          121           121           689           689
clock tree                            170           170           675           675
flops, scan flops included            2,931         2,931         8,192         8,192
logic from synthesis                  14,799        14,777        13,781        13,777
all cells                             23,402        21,102        37,759        35,251
====================================  ============  ============  ============  ============

Extracted slack after each trial: slice +38.3 ps setup and +12.4 ps hold (46 hold buffers and
12 resized cells in its ECO), top +31.2 and +10.8 ps. All routed with no violation. The
largest remaining growth at the top is the route stage's slew repair (about 4,500 load-slew
buffers), which was not changed.

Two ECO settings were tried on the derived die and undone. A hold margin of 6 ps everywhere put
hold buffers on the AXI4 ports' narrow windows and on the chunk allocator's inputs and lost
13.5 ps of setup. An extra 6 ps of hold uncertainty from the control clock into the core clock,
which sign-off read 2.7 ps worse than the ECO on one path of the register block's copy into the
frame control, lost 15.4 ps on the chunk allocator in the same way.
