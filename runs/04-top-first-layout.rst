First routed top
================

The first top to reach a routed and extracted layout was built from the RTL of
commit ``9e4ef3b`` with the clock tree, routing and finishing stages before they
were committed, on the views of the routed slice of 23:51. Sign-off judged it
with ``--only slack,electrical``::

    FAIL  electrical   12 of 13 items passed, 450 s
            fail port_buffers: 36 ports meet logic with no buffer or pad between: ctrl_rst_n, m_axi_awready, ...
    FAIL  slack        35 of 36 items passed, 452 s
            fail hold/shift/FF: -0.010843 ns (at least 0), s_axil_wdata[30] to u_reg_block.write_data[30]$_DFFE_PP_/D;
                 30 of 15993 endpoints miss, by 0.1611 ns in all
    figures: period_ns=0.889 setup_slack_ns=0.030578 hold_slack_ns=-0.010843

Three causes were found. The placement stage had no ``buffer_ports``, so 36
ports reached logic directly. The tree builder had hung the control domain
under the clock mux as a branch of clk, but ctrl_clk reached the mux through a
single buffer, so the clock report put the control registers 70 ps ahead of the
core's at SS (32 ps at FF). In shift mode the mux's clk input hung from a leaf
of the clk tree instead, and the control registers came late, which is the
hold miss at the AXI4-Lite inputs. Finally the chains, stitched by location
before the tree, crossed clock leaves at almost every step: 3,164 scan inputs
took hold buffers (6,076 hold cells in all at the tree stage).

The fixes were ``buffer_ports`` and a repair of the scan enable's net (``-case_ports``)
in placement, a chain of tree buffers on both clock inputs of the mux with the
clk input moved to the root, and the top's chains stitched again after the tree
with the flops of one leaf buffer kept together. The new stitch was first tried
on the same placement: the tree stage's hold cells fell from 6,076 to 2,846,
and the scan inputs behind a hold cell from 3,164 to 416. The layout of run 05
carried all three fixes:

======================================  ==========  ==========
Figure                                  This run    Run 05
======================================  ==========  ==========
Ports without a buffer                  36          0
ctrl_clk minus clk registers, SS        -69.6 ps    -2.1 ps
ctrl_clk minus clk registers, FF        -32.3 ps    +5.2 ps
Hold cells added at the tree stage      6,076       2,928
Setup slack, SS (sign-off)              +30.6 ps    +18.4 ps
Worst hold slack (sign-off)             -10.8 ps    -3.5 ps
======================================  ==========  ==========

Only slack and the electrical limits were judged; the decks, the layout checks
and the function were not run on this layout.
