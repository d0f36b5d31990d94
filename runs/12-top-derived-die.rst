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
