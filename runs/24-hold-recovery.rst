Hold buffers at the top: the cause by class, and four trials
==============================================================

Release 2.0's top (run release-6) carries 2,777 hold buffers against release 1.1's 928, and the
design places 106,204 cells against the specification's estimate of about 104,000. This record
measures where the buffers stand and why, tries four changes, and sets the flow that release 2.1
is built from (record 25). The tables behind every figure are in
``excerpts/24-hold-recovery.txt``.

The layout measured
-------------------

The working build folder was laid anew from 349ee3c (release 2.0's sources, its flow, f1d9822's
``binner.toml``): its final DEFs equal run release-6's byte for byte (slice efdc4c2c7649, top
92e167529c8e), and ``make census-top`` there gives release-6's census. The trials ran in build
folders of their own, on 8 threads, from the same sources with only the flow changed.

The measurement
---------------

``scripts/class_skew.tcl`` times the four worst hold paths into every end of the top, at one
corner a session (FF, then SS), in functional and shift mode, with the launching instance's clock
latency, the capturing clock pin's latency, the slack, and the hold buffers on each path and
their delay. ``scripts/class_skew.py`` sorts the ends into classes (the ``ctrl_clk`` to ``clk``
crossings, the reverse crossings, the writes into the staging and the queue SRAMs, the entry
queue's and the write master's own registers, the ``prim_`` inputs, the rest) and gives per class
and scene the ends, the ends under the repair's margin, the distinct hold buffers, the worst slack
with and without the buffers' delay, the latencies and the skew (capture less launch), and the
register-group pairs by the ends they hold. ``make skew-top`` runs both on a stage's database,
on its extraction or on the flow's estimates (``SKEW_PARASITICS=placement`` or
``global_routing``, the latter routing the tree stage's database as the route stage does). The
script refuses a database whose clock port still drives the registers: on trial D's placed top
it stopped with "the clock port drives 0 buffers and 1857 other pins" (``make
test-class-skew``). The Python part refuses a line it cannot read (``make test``).

The cause in numbers
--------------------

On release 2.0's final layout and its own extraction, at FF in functional mode (SS in brackets;
latencies and skew in ps, skew is capture less launch, each class's mean; hold buffers are the
distinct ones on the class's listed paths, where the census, by each buffer's worst path, counts
671, 427, 384, 359, 281 and 131):

=============================  =====  =======  ===============  ===============  ==============  ===========
class                          ends   hold     launch latency   capture latency  skew            worst slack
                                      buffers                                                    without them
=============================  =====  =======  ===============  ===============  ==============  ===========
``ctrl_clk`` to ``clk``        171    655      205.0 (332.2)    218.4 (355.3)    +13.4 (+23.1)   -22.5
gatherer into staging SRAMs    528    427      203.4 (335.0)    179.3 (292.3)    -24.1 (-42.7)   +6.0
entry queue, own registers     1,144  384      199.5 (319.2)    199.9 (330.2)    +0.4 (+11.0)    -21.2
write master, own registers    4,746  311      217.0 (355.2)    218.5 (356.2)    +1.4 (+1.1)     -13.2
``prim_`` inputs               272    281      192.0 (313.4)    195.8 (323.1)    +3.8 (+9.7)     -16.9
queue SRAM writes              148    131      209.6 (344.1)    174.9 (279.6)    -34.7 (-64.5)   +4.9
=============================  =====  =======  ===============  ===============  ==============  ===========

In shift mode the crossings' skew is +6.2 ps at FF and +7.5 ps at SS. The pairs that hold the
buffers: the configuration registers into the frame control's copies (skew +11 to +12 ps at FF,
150, 128, 102, 96 and 90 buffers by register group), ``extend_value`` into the chunk allocator's limit
(+20.5 ps, 66); the gatherer's pair data into staging SRAM 0 (a lead of 29.7 ps, 427); the buffer
slots into the bank ports' data (+12.1 ps, 298); the beat slots into ``m_axi_wdata`` (+11.0 ps,
176); ``prim_data`` into the link registers (+3.5 ps, 281).

These skews are small beside the buffers: the staging and queue writes need none on the
extraction (+6.0 and +4.9 ps without them, a margin of 10 ps), and 3.8 buffers an end on the
crossings cover 22.5 ps. The buffers were placed where the extraction was not yet known. The
census puts 2,192 of the 2,777 at the route stage, whose hold repair ran on the global routes'
estimates: it found 1,219 ends under its margin (worst -43.7 ps) and inserted 2,146 buffers. The
same tree-stage database, measured on those estimates (excerpt part 2), reads the leaf registers'
clock about 40 ps later than the extraction does (the frame control's copies at 259.3 against
218.4 ps at FF) and unevenly: the crossings' skew is +28.4 ps at FF (172 of 173 ends under the
margin), the buffer slots into the bank ports +56 ps (87 entry queue ends under), ``m_axi_wready``
into the W registers +39 ps (393 ends under), the staging writes' lead 17.7 ps (123 ends under).
1,151 ends in all read under 10 ps there. The router's estimates went by the platform's wire values
and priced clock trunks by the layers they would take (its message EST-0326), not by the kit's
extraction rules, which it had not been given. The skew that the buffers cover is thus mostly the
estimate's, not the tree's: 20 to 40 ps on the crossings, the bank ports and the W registers.

Trials
------

=====  ================================================  ========  ==========  ==========  ================  ===========
trial  change, each on release 2.0's flow                hold      top cells   all cells   sign-off setup    sign-off
                                                         buffers                           0.889 / 0.833 ns  hold
=====  ================================================  ========  ==========  ==========  ================  ===========
2.0    run release-6                                     2,777     29,584      106,204     +67.6 / +11.6     +1.1
A      the kit's extraction rules read by the hooks      839       27,891      104,511     +63.2 / +7.2      +8.4
B      the plan's tree changes, release 2.0's estimates  2,354     29,169      105,789     not run           not run
C      A, the SRAM lead, AXI4-Lite capture registers     721       27,404      104,024     +93.2 / +37.2     +5.2
       one buffer up, setup margins 15 / 12 ps
D      C with the hold margin at 11 ps                   770       27,439      104,059     +80.1 / +24.1     +8.6
=====  ================================================  ========  ==========  ==========  ================  ===========

The sign-off figures are ``--only slack,electrical`` runs of ``binner`` and ``binner_1200``; the
slice is release 2.0's in every trial (its DEF unchanged), 19,155 cells a copy.

A: ``set_extraction_rules_file -flow`` with the kit's ``rcx_patterns.rules`` in the top's hooks.
At the ECO stage the estimates then read the worst hold end as the extraction did (10.0 against
10.0 ps at global route; release 2.0: -5.2 against 7.8), and the worst setup end 3.8 ps against
7.8 ps (release 2.0: -29.3 against 6.8). The crossings fell from 671 to 29 buffers and the staging and queue writes to one
each, with no tree change. The tree stage, though, set the platform's clock wire value after the
hooks, which put its estimates back on the wire values (message EST-0324): its tree was built on
the old estimates. Setup fell 4.4 ps at both grades, more than the 3 ps allowed: the repair now
stopped at its 5 ps margin on estimates that no longer read worse than the extraction, and the
worst path (``m_axi_wready`` into ``m_axi_wdata``) read +7.2 ps at 0.833 ns.

B: the plan's section as first written, on release 2.0's estimates: the frame control's copies'
clock gate and the chunk allocator's limit two buffers up, the input link's gate one buffer up, the
beat slots' and the buffer slots' gates delayed by a buffer, the SRAMs four levels up. 2,354
buffers: the staging writes fell to one and the crossings to 307, but the route stage's estimates
still padded, and the changes moved buffers elsewhere: 146 on staging SRAM reads into the beat
slots (the SRAMs a level earlier and the slots a buffer later), 319 from the slices into the entry
merge, 318 on the ``prim_`` inputs. Not signed off.

C: A's rules with the clock wire value set ahead of the hooks, so that the tree too is built on
estimates that foretell extraction; each SRAM hung the fewest levels (three to six) that give it
35 ps of lead at FF over the mean clock arrival of every register that writes it (all four came
out at three levels, 40.8 to 47.1 ps at FF and 72.6 to 82.5 ps at SS); the registers that capture
the AXI4-Lite inputs one buffer up (below); setup margins of 15 ps at the tree and route stages
and 12 ps at the ECO. 721 buffers; setup well above release 2.0. Flat hold in functional mode was
10.0 ps, under release 2.0's 10.1, and the sign-off's hold +5.2 ps (shift, ``write_data[16]``).

D: C with every top hold repair at 11 ps. 770 buffers, 104,059 placed cells; sign-off setup
+80.1 / +24.1 ps, hold +8.6 ps; flat +70.8 / +14.8 ps setup, +10.9 ps hold in both modes. This is
the flow committed in 7278aa6 and 81dfe13.

The classes after the change
----------------------------

Hold buffers by the units at the ends of each buffer's worst path (the census's hold paths, a
buffer counted once, by its functional path):

===============================  ============  ============
class                            release 2.0   trial D
===============================  ============  ============
``ctrl_clk`` to ``clk``          671           19
gatherer into staging SRAMs      427           1
entry queue, own registers       384           27
write master, own registers      359           98
``prim_`` inputs                 281           291
queue SRAM writes                131           1
slices into the entry merge      165           0
``m_axi_`` inputs                99            17
``s_axil_`` inputs               91            149
the rest                         169           167
all                              2,777         770
===============================  ============  ============

On trial D's extraction (excerpt part 8) the crossings' skew is -9.1 ps at FF and -8.2 ps at SS
(the control registers now launch later than the frame control captures), the staging writes'
lead 42.5 ps at FF and 75.9 ps at SS, the queue writes' 43.6 and 81.1 ps, the buffer slots into
the bank ports -2.6 ps, the write master +0.1 ps, the ``prim_`` inputs +12.3 and +24.1 ps. On its
tree stage measured on the route stage's estimates, which now read the rules (part 7), the
crossings read -10.7 ps at FF, no crossing end is under the margin, and 24 ends in all are under
it at FF in functional mode (18 of them ``prim_`` inputs), against 1,151 on release 2.0's.

What the plan asked that was not done
-------------------------------------

- The crossings: no branch was moved. With estimates that foretell extraction the tree clocks the
  frame control's copies 9 ps (FF) before the configuration registers that launch into them, and
  19 buffers remain there (trial D). Trial B moved the copies' gate two buffers up and still had
  307, on the old estimates.
- The write master's pairs: the beat slots' gates were not delayed. The slots capture the staging
  SRAMs' reads, and with the SRAMs clocked three levels early a further buffer on the slots put
  146 buffers on those reads (trial B). On trial D's extraction the beat slots into the W registers
  read +6 ps of skew and 16 buffers.
- The ``prim_`` capture registers were not moved, and the class keeps 291 buffers. The link
  registers sit 12.3 ps (FF) after the mean that the inputs' budgets count from, and launch into
  the coverage engine's first stage, the gatherer's pair data and staging SRAM 1 with 11 to 30 ps
  of hold: on trial C's extraction 206 of their ends hold under 30 ps, so one buffer (about 20 ps
  at FF) earlier would move about as many ends under the margin as it takes from the ``prim_``
  inputs (193 padded). Moving the coverage engine's first stage too takes its own launches
  (``s1_`` into ``s2_``, 10.6 ps) under.
- The AXI4-Lite inputs are not a class of the plan. In shift mode the control domain's registers
  are clocked about 30 ps after the mean of all registers, from which these inputs' budgets count,
  and the repair put five buffers on each bit of write data (trial A: 159 on ``s_axil_wdata``).
  Their capturing registers (write data, write and read address, strobes) hang one buffer higher in
  both modes (trials C, D); 149 buffers remain. The clock mux's legs are unchanged.

The gap to the sign-off and the margin
--------------------------------------

``scripts/hold_gap.py`` sets the hold ends that a sign-off run lists at FF, in each mode, against
the flow's slack at the same end on the layout's own extraction (part 9). Trial A: up to 6.0 ps,
on the queue SRAM's write pins; trial C: up to 6.7 ps, on control-domain ends in shift mode
(``write_data``, ``s_axil_rdata``, the configuration registers); trial D: up to 3.3 ps (the link
registers), register ends elsewhere 0.1 to 2.2 ps. The repair's margin is at least 10 ps and at
least that gap plus release 2.0's floor of 1.1 ps, 7.8 ps for the largest gap seen; it is set to
11 ps, since flat timing reads the flow's own worst hold end and release 2.0's flat figure in
functional mode was 10.1 ps. The 10 ps on ``ctrl_clk`` to ``clk`` ends at the ECO stays. The gap
on the release's layout is in record 25.
