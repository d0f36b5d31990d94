Top: the die derived from the slices
====================================

The die now follows from the slice master (the plan, Die and top area). Each layout below was
judged at global route or after routing, on the slice of run 11.

====================================  =========  ===========  ==============  ==============
Floorplan                             die um2    overflow     routed setup    routed hold
====================================  =========  ===========  ==============  ==============
55 um spine, 2 um gap, 16 um strip    71,232     5,481        not routed      not routed
57 um spine, 2 um gap, aspect 1.4     72,713     100          not routed      not routed
same, queue pair 3 um above the row   72,713     163          not routed      not routed
57 um spine, 6 um gap, density 0.6    72,713     32           -41.0 ps        +11.3 ps
same, density 0.5                     72,713     60           -70.1 ps        +10.9 ps
same, density 0.55, pins on the       72,713     60           -3.1 ps         +0.3 ps
whole east edge
====================================  =========  ===========  ==============  ==============

Setup and hold are the finishing stage's own extraction at SS and FF. The first trial's
overflow was 3,693 tracks on M6, 912 on M2 and 738 on M4, tightest at (223, 140), in the 6.5 um
channel between the queue pair and ``u_slice3``, and at the 2 um gap between ``u_slice3`` and
the staging column, the one way from the spine to the register block under the M5 to M7 buses.
A taller spine (7.5 um above and below the pair) and a 6 um gap took it to 32 tracks. Moving
the pair down to widen the upper channel made it worse (163) and was undone.

At a density of 0.6 the write master kept to its 26 um strip east of the staging column, and
its port paths missed (``m_axi_awaddr[25]``, six repair buffers between the address register and
the pin, -41.0 ps). At 0.5 the master spread, but the chunk allocator's compare chain
(``live_limit`` to ``pool_has_chunk``, 17 gates) spread with it and missed by 70 ps, with 58 ps
of clock skew between its ends. At 0.55, with the master's pins along the whole east edge so
that it also takes the empty strip east of the south row, the routed top came to +4.0 ps before
its ECO. The ECO then repaired shift-mode hold with 147 buffers, several of them on the
``m_axi_bvalid`` input path, whose window between the port's setup and hold budgets is narrow,
and ended at -3.1 ps by the flow's extraction (two endpoints, -4.0 ps in all).

Sign-off's own slack run on that layout (``--only slack``) met setup and missed hold at one
end::

    FAIL  slack        35 of 36 items passed, 262 s
            fail hold/func/FF: -0.002358 ns (at least 0), u_reg_block.head_base[13]$_DFFE_PP_/QN
            to u_frame_control.head_base[13]$_DFF_P_/D; 1 of 17306 endpoints miss

The ECO had read that end at +7.8 ps before its reroute and +0.3 ps after it, so sign-off read it
2.7 ps worse. A wider hold margin for the whole ECO (6 ps) and an extra 6 ps of hold uncertainty
from the control clock into the core clock were tried and undone (run 13). The ECO now buffers
each end from the control clock into the core clock that keeps under 10 ps of hold ahead of its
reroute, where its setup allows (two ends here), and sign-off's slack run then passed::

    PASS  slack        36 of 36 items passed, 420 s
    figures: period_ns=0.889 setup_slack_ns=0.003067 hold_slack_ns=0.009636

Sign-off's drop run on the same layout passed VDD and failed VSS at 2.45% (17.2 mV at
``u_slice0``) against the top's 2.4%. The bump array, centred on the die, put each pad over one
strap of its own net and two of the other. The generator now moves the columns midway between
two M9 straps, so that every pad feeds two straps of its own net (144 points a net, against 144
and 72).
