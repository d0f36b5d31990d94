Top: clock tree balanced on routed wires
========================================

The top's register clock arrivals at SS spread over 174.6 ps in release-1 while sign-off's setup
margin was 3.1 ps, and flat timing across both levels read -43.0 ps at ``m_axi_awaddr[32]``
(run 14). Both trials below start from release-1's placed top and slice and rerun the top from its
clock tree stage.

Cause
-----

Of the 7,943 ``clk`` registers, 3,855 arrived more than 20 ps after the median of 371 ps, and
3,662 of them sit behind 26 clock gates in the east of the spine (3,207 in the write master,
256 in the gatherer, 217 in the frame control, 128 in the entry queue). The tree was balanced on
the placement's estimates (15.4 ps of spread there), but clock nets with a pin in the narrow gaps
around the queue and staging macros were routed around them: the trunk into the east gained
35 ps, the gated branches 10 to 30 ps each, and one write-master gate 10 um from its first
buffer was routed over 57 um and put its 170 registers 150 ps late. The worst setup paths are the
AXI outputs launched from those gated registers.

A second cause showed in flat timing. The tree takes each slice as one sink at its latest
register (the view's max_clock_tree_path), so the slices' 11,732 registers came on average
27.6 ps ahead of the top's at SS (317.7 against 345.3 ps) and 15.3 ps at FF. The port budgets
count from the mean arrival of all registers, which in flat timing the slices pull earlier, so
the AXI outputs lose that margin there while sign-off, which times the slices as views, does not
see it.

Fixes
-----

- Gaps under 10 um between blocks are closed to tree cells while the tree is built, so clock
  wires only cross them, and a clock gate more than 5 um from the first buffer of its branch is
  moved against it (b949878).
- The slice's views give its registers' mean insertion, and the top's tree puts buffers ahead
  of each slice clock pin until the slice's mean meets the top's (eb5fbe2). The estimate asked
  for one BUFx4 at each slice.

Results
-------

==============================================  ===========  =============  =================
Figure                                          release-1    balanced tree  and slice buffers
==============================================  ===========  =============  =================
``clk`` register spread, SS / FF (ps)           174.6/115.0  62.4/44.4      not read
late registers (over 391 ps at SS)              3,855        227            not read
sign-off setup, ``func`` SS (ps)                +3.1         +25.4          not run
sign-off hold, ``func`` FF / ``shift`` FF (ps)  +9.6/+10.6   +10.9/+6.9     not run
flat timing setup, ``func`` SS (ps)             -43.0        -10.5          +2.6
flat timing hold, worst (ps)                    +11.1        not run        +11.1
flow finish setup / hold (ps)                   -3.9/11.1    11.1/11.2      6.1/11.2
clock buffers                                   484          674            678
hold buffers                                    5,655        4,125          not read
==============================================  ===========  =============  =================

The balanced tree's figures come from sign-off's ``--only slack,electrical`` and ``--only
clocks`` runs on the trial; the last column from the project's flat timing on the second trial.
Neither trial was streamed, checked for DRC and LVS, or run through the bench. With the slice
buffers the worst flat path is still ``m_axi_awaddr[30]`` from the write master's gated
registers, at +2.6 ps, and the flow's worst is inside the write master (+6.1 ps). The control
registers now arrive 17 ps after ``clk``'s at SS, and the worst hold (``shift`` FF, +6.9 ps)
runs from ``frame_control`` into the register block. The whole run on the changed RTL follows in
the next record.
