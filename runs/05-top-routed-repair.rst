Repair of the routed top on extracted wires
===========================================

With the fixes of run 04 in place, the routing stage first repaired on global
routes alone. Extraction in the finishing stage then read setup 8 ps short
(WNS -8.0 ps, TNS -49 ps) on the coverage engine's products
(``u_input_link.link_data[112]`` to ``u_coverage_engine.s1_product_b[40]``), and
a setup repair limited to the failing paths (``-few_cells``) before the detailed
route had not changed that. The routing stage now ends with
``repair_routed_timing``, which repairs on extracted wires, routes and extracts
again, and undoes a round that loses. The finishing stage then read +9.7 ps.

Sign-off's slack and electrical run on that layout::

    FAIL  electrical   12 of 13 items passed, 473 s
            fail slew/func/SS: 3 pins over; worst s_axil_rresp[1] 0.09906 ns (at most 0.08), s_axil_bresp[0] 0.0957 ns
    FAIL  slack        35 of 36 items passed, 474 s
            fail hold/shift/FF: -0.003496 ns (at least 0), s_axil_wdata[18] to u_reg_block.write_data[18]$_DFFE_PP_/D;
                 7 of 15993 endpoints miss, by 0.01114 ns in all
    figures: period_ns=0.889 setup_slack_ns=0.018401 hold_slack_ns=-0.003496

The slew misses were on tied outputs (the OKAY responses), which the new
80 ps output limit covered although they never switch. The constraints now
leave the 24 tied outputs out of that limit. The hold misses were shift-mode
paths from the AXI4-Lite inputs into the control registers. In shift the input
budgets count from the mean clock arrival over both domains, and the control
registers stood 46 ps after that reference at FF, so the flow's functional
repair could not see them. The routing stage now adds the shift mode as a scene
at the fast corner before the repair on extracted wires.

The layout after both changes passed::

    PASS  electrical   13 of 13 items passed, 527 s
    PASS  slack        36 of 36 items passed, 528 s
    figures: period_ns=0.889 setup_slack_ns=0.018396 hold_slack_ns=0.001299

==================================  ==========  ==========  ==========
Figure (sign-off)                   Global      Extracted   With shift
                                    routes      repair      mode
==================================  ==========  ==========  ==========
Setup slack, SS                     (-8.0 ps)   +18.4 ps    +18.4 ps
Hold slack, func FF                 (+6.7 ps)   met         +13.8 ps
Hold slack, shift FF                not run     -3.5 ps     +1.3 ps
Slew over the output limit          not run     3 pins      0
Router violations                   0           0           0
==================================  ==========  ==========  ==========

Figures in brackets are the finishing stage's own, not sign-off's. The shift
mode's hold slack at FF was only +1.3 ps, because sign-off's extraction read a
few picoseconds worse than the flow's, so the repair on extracted wires keeps
15 ps of hold from then on. Only slack and the electrical limits were judged on
these layouts.
