=================================
Junglefowl-TE integration notes
=================================

The binner is delivered as one hard block, ``binner``, in ASAP7. It holds its own logic in a
horizontal spine and four placed copies of the hardened slice ``bin_slice``, two above the spine
and two below. It takes primitives on its west edge, writes the binned lists to the L2 fabric on
its east edge, and is programmed over AXI4-Lite on its north edge. These notes give what the
engineer who places it in the GPU needs: the outline and pins, what must arrive at each pin, the
power and routing it assumes, test, and the budgets of the slice ports. The behaviour at the ports
is specified in Junglefowl-TE interfaces, and the design in Junglefowl-TE binner.

Every figure below that depends on the layout comes either from a table that a script writes from
the final databases, or from a named run. The final run is run release-9, built from a clean
checkout of commit 9d78849. It delivers release 2.3, on release 1.2's outline, pins and pin
order, macro placements and power grid, closed at 0.833 ns and judged at two grades, 1.125 GHz
(``bin_slice``, ``binner``) and 1.2 GHz (``bin_slice_1200``, ``binner_1200``). It is not signed
off: the bench's frames of eight tiles drawn at random from an anti-diagonal read 94.4% of the
bound, under its 95%, and every configuration ends SIGNOFF OPEN on that run alone (README).
Against release 2.2 the top's RTL, constraints and layout changed: the allocator's last index,
the write port's limit and the valid outputs in reset (Junglefowl-TE binner, section Release
2.3: the mended top). The slice is release 2.0's. The hand-off gives the constraints of each
grade. The clock trees and scan chains are the new layout's, which the chain table gives.


Outline and placement
=====================

The die is 319.086 x 227.88 um (1.40:1), and its core fills it, so the slices of the west column
stand flush with the west edge. Each slice is 118.422 x 85.32 um. The slices stand in two rows with a channel of 12 um between the two of
a row. The south row starts 30 um from the west edge to leave the keep-out free, while the north
row stays flush west, so a strip remains east of the north row. That strip and the east end of the
spine hold the two staging SRAMs, the write master and the register block. Every slice is the same
master, placed in four orientations so that its port edge faces the spine and its port cluster
lies near the die's vertical centre line. The floorplan puts each slice's pins on tracks, which
can move a slice by a few nm, and steps the east slice of a row back until its channel is at most
12 um. With the placements below, the channels are 11.964 um wide, the spine between the rows is
57.24 um tall, and the north-east strip is 70.278 um wide.

.. include:: generated/outline.rst

The keep-out for the die's thermal and process monitor is a square of 30 x 30 um at the
south-west corner of the die. It holds no cell, no row and no wire on M1 to M7, so the GPU can
bring the monitor's own wiring in on those layers. The block's M8 and M9 supply straps pass over
it.

Macros
------

The block holds 36 SRAMs: two staging macros (fakeram7_64x256) and two entry queue macros
(fakeram_256x64) in the top, and four mask macros (fakeregfile_128x64) and four head macros
(fakeram7_256x34) in each slice. The table gives each one in die coordinates, with the lower-left
corner of its placed outline and its orientation. A slice's macros are taken from the slice's
own database through the placement and orientation of each copy, so ``u_slice1``, which is
mirrored (MY), shows its mask macros in MY where the slice has them in R0. The table is written by
a script from the final databases of the top and the slice.

.. csv-table:: SRAM macros in die coordinates
   :file: generated/macros.csv
   :header-rows: 2
   :widths: 46 18 12 12 12


Pins
====

All signal pins lie on three edges. The primitive link enters on the west edge at the spine, with
the test ports just north of the keep-out. The AXI4 write master leaves on the east edge beside
the staging column, and the AXI4-Lite port and the interrupt on the north edge above the register
block. The clocks and resets enter on the north edge at the channel between ``u_slice2`` and
``u_slice3``, the one path down to the spine that no slice blocks. The south edge has no signal
pin. Pins on the west and east edges are on M4 and those on the north edge on M5.

.. include:: generated/pins.rst


Clocks
======

The block has two functional clocks, which the constraints time together as synchronous, and a
shift clock on the core clock pin.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - pin
     - what integration must deliver
   * - ``clk``
     - ``clk``
     - 0.889 ns (1.125 GHz grade) or 0.833 ns (1.2 GHz grade) in ``func``. The constraints
       take the period from ``CLK_PERIOD_PS``, allow 27 ps of setup and 8 ps of hold
       uncertainty for jitter, and model the pin's driver as BUFx2_ASAP7_75t_R.
   * - ``ctrl_clk``
     - ``ctrl_clk``
     - 1.778 ns or 1.666 ns, ``clk`` divided by 2 from the same source, with each rising edge in phase with
       every second rising edge of ``clk`` at the pins. The constraints declare it as generated
       from the ``clk`` pin with no offset, and the paths between the two domains are single
       ``clk``-cycle paths without synchronizers. An offset between the two pins therefore comes
       out of those paths' slack, and must be agreed before the clock controller is placed.
   * - ``scan_clk``
     - ``clk``
     - 10 ns in ``shift``. A clock mux in the top puts the control domain on ``clk`` in test
       mode, so ``ctrl_clk`` need not run in shift.

The block builds its own trees from the pins. In the final database of run release-9 the mean
clock insertion at the top's ``clk`` registers is 330.6 ps at SS and 201.5 ps at FF, and their late
arrivals spread from 316.0 to 379.3 ps at SS (63.3 ps), the coverage engine's step registers
being clocked one tree level early. The 476 port registers that talk to the slices lie within
26.5 ps of each other at SS. A buffer ahead of each slice's clock pin holds the mean of the
slice's registers at least 5 ps behind that of the top's on the tree stage's estimates; by the
slices' timing views the slices' registers arrive 7.6 ps ahead of the top's port registers at SS
and 6.8 ps at FF. The ``ctrl_clk`` registers arrive 15.2 ps after the ``clk`` registers at SS and
12.7 ps after them at FF. Each of the four SRAMs is clocked ahead of the registers that write it by a stated lead,
because their views ask 50 ps of hold: from three tree levels above its nearest leaf, 72.6 to
82.5 ps at SS and 40.8 to 47.1 ps at FF ahead of its writers' mean. Every
port budget below counts from the mean arrival at the registers, so the GPU's neighbours see the
pin budgets as given, and the tree's insertion is the block's own.


Resets
======

``rst_n`` resets the core (top and slices) and ``ctrl_rst_n`` the control domain (register block
and AXI4-Lite port). Both are active low. Each is asserted asynchronously at the pin and sampled by
three plain flops in its own domain, so both assertion and release reach the logic on a clock
edge. The clocks must run while either reset is asserted. The only timing on the pins is a bound
of 444 ps from each pin to the first synchronizer stage and, pin to pin, to the two AXI valid
outputs that it gates, with no hold requirement.

Each reset must last at least 8 cycles of its own clock: 7.1 ns for ``rst_n`` and 14.2 ns for
``ctrl_rst_n``. The count covers the first sampling edge, the synchronizer, the top's distribution
register and the slice port register, as derived in Junglefowl-TE binner, section Minimum lengths.
The two resets may be asserted together or apart and released in either order. ``rst_n`` is also
the reset of the AXI4 write port and ``ctrl_rst_n`` that of the AXI4-Lite port, so the L2 fabric
must reset its side of the write port with ``rst_n``, and the host bridge its side of the register
port with ``ctrl_rst_n``. Transfers in flight are then abandoned on both sides.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - during the reset
     - after release
   * - ``prim_``
     - ``prim_ready`` is 0 from the fifth ``clk`` edge after ``rst_n`` falls. Records accepted
       before then are abandoned with the frame.
     - ``prim_ready`` stays 0 until every slice has written its heads empty (256 cycles) and
       INIT_BUSY reads 0. From release 1.2 INIT_DONE is set at that edge and raises ``irq``
       where IRQ_ENABLE[3] is set. A frame then starts if ENABLE is still 1.
   * - ``m_axi_``
     - ``m_axi_awvalid`` and ``m_axi_wvalid`` are 0 while ``rst_n`` is low, and ``m_axi_bready``
       is 0 from the fifth ``clk`` edge. No response is owed after the reset.
     - ``m_axi_bready`` is 1 from the first cycle out of reset. Nothing is presented before the
       next frame's first write.
   * - ``s_axil_``, ``irq``
     - Under ``rst_n`` alone the port answers as usual and the core's registers read their reset
       values. Under ``ctrl_rst_n`` ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0 while the pin is
       low, the ready outputs and ``irq`` from the fifth ``ctrl_clk`` edge, and a transfer not
       yet answered is abandoned.
     - After ``ctrl_rst_n`` the configuration and ENABLE are 0, so no frame starts until software
       loads them. A running frame finishes on the core's copy and the status bits survive.

Both resets together act like power-up. Junglefowl-TE interfaces, section Resets, gives the
cycle-level behaviour that the testbench checks.


Port budgets
============

The budgets are those of the block's constraints in ``func``, counted from the mean clock arrival
at the registers of the block. Each input is driven in the constraints by BUFx2_ASAP7_75t_R. The
switching outputs are held to 80 ps of transition at the pin, and the outputs tied by the protocol
(the burst fields, ``m_axi_awaddr[5:0]``, ``m_axi_wlast`` and the AXI4-Lite responses) never
switch.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 16 16 16

   * - edge
     - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - output load
   * - west
     - ``prim_``
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
     - 5 fF
   * - west
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
     - 5 fF
   * - east
     - ``m_axi_``
     - ``clk``
     - 490 ps, 0
     - 490 ps, 0
     - 10 fF
   * - north
     - ``s_axil_``, ``irq``
     - ``ctrl_clk``
     - 800 ps, 0
     - 800 ps, 0
     - 5 fF
   * - north
     - ``rst_n``, ``ctrl_rst_n``
     - none
     - 444 ps to the synchronizer and to the gated valid outputs
     -
     -

In ``shift`` every port but the clock and the resets has 2.5 ns of input and output delay against
``scan_clk``, with 5 fF on every output. The neighbours must therefore deliver each input within
its budget after their own clock edge, and take each output with the rest of the period.

The minimum input delays of 0 are the hold contract. An input may change at the mean clock
arrival of the block's registers and no earlier, so a neighbour's clock-to-output and wire only
need to cover its clock's skew against ours. The top pads its inputs to meet that bound on its
own: in release 2.1 the ``prim_`` inputs take 291 hold buffers, because the link registers are
clocked 12 ps (FF) after the mean that the budget counts from. The clip-and-cull unit that abuts
the west edge launches from its own registers, so a stated minimum taken from their clock-to-output
would let the top drop most of those buffers. That change belongs to a later timing job on both
units and is not made here.


Power
=====

The block has one supply, VDD and VSS. The grids of the two levels join at the slices' M6 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - layer
     - direction
     - slice
     - top
   * - M1, M2
     - rows
     - rails on every row, 0.018 um
     - rails on every row, 0.018 um
   * - M5
     - vertical
     - 0.12 um straps, 2.16 um pitch
     - 0.12 um straps, 5.4 um pitch
   * - M6
     - horizontal
     - 0.288 um straps, 2.7 um pitch, the slice's supply pins
     - 0.288 um straps, 10.8 um pitch, also over the SRAMs
   * - M7
     - vertical
     - none
     - 0.544 um straps, 10.8 um pitch, joined to the slices' M6 pins
   * - M8
     - horizontal
     - none
     - 2 um straps every 5 um, VDD and VSS alternating
   * - M9
     - vertical
     - none
     - 2 um straps every 5 um, VDD and VSS alternating, the block's supply pins

The slice's straps stand closer than the top's because a slice draws about 6 W/mm2 and keeps only
0.6% of drop. The SRAMs bring their supply on M4 bars, which the M5 straps cross. The supply pins
of the block are its M9 straps over the whole height of the die (see the supply rows of the pin
table), and the GPU feeds them from bumps.

The drop analysis assumed this bump rule: 16 um pads on a 40 um grid in a checkerboard of VDD and
VSS, 8 columns by 6 rows centred on the die, with VDD where i + j is even. The M9 straps of each
net stand 10 um apart and interleave at 5 um, and the columns are moved from the centred position
to the nearest point midway between two straps. Every pad then covers two straps of each net and
feeds the two of its own net, each at three points 6 um apart along the strap. On this die the pad
centres lie at x = 18.7 + 40 i and y = 13.94 + 40 j, which gives 24 pads and 144 points for each
net. A script derives the points from the die and its M9 straps, and sign-off compares them with
the committed copy. If the GPU's bumps lie elsewhere, the drop must be analysed again on the GPU's
bump map.

The requirements allow 3% of static drop on each rail, and since the drops of the two levels add,
the slice keeps 0.6% and the top 2.4%. The top takes the larger part because its mesh carries the
whole die's current down to the slices' M6 pins.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (TT, 0.70 V, workload activity)
     - one slice
     - whole block
     - run
   * - power, 1.125 GHz
     - 62.9 mW
     - 289.6 mW
     - release-9
   * - power, 1.2 GHz
     - 67.1 mW
     - 308.8 mW
     - release-9
   * - current, 1.2 GHz
     - 96 mA
     - 441 mA
     - from the power at 0.70 V
   * - static drop, limit
     - 0.6%
     - 2.4% (top's share)
     -
   * - static drop, measured, 1.2 GHz
     - 0.29% VDD, 0.29% VSS
     - 1.76% VDD, 1.99% VSS
     - release-9

The power and drop rest on the SRAMs' estimated power (at 1.125 GHz 3 mW for each mask and queue
macro, 2 mW for each head macro and 4.5 mW for each staging macro, scaled by 1.2 / 1.125 at the
faster grade) and on typical-only SRAM views, so they are
estimates. Note that the analysis takes its percentages of 0.70 V. The top's 1.87% on VSS at
1.125 GHz is 13.1 mV, which is 2.1% of the 0.63 V of the slow corner.


Routing
=======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signals
     - clocks
   * - slice
     - M2 to M6
     - M4 to M6
   * - top
     - M2 to M7
     - M4 to M7

The SRAMs block M1 to M4, so buses cross them on M5 to M7. The slice's abstract blocks M1 to M6
over its outline, so the top reaches the slice pins on M5 at the slice's port edge and crosses a
slice only on M7. No signal of the block uses M8 or M9. Those layers carry the block's supply mesh at 2 um
of every 5 um, so the GPU can route no wire over the block on them. A signal of the GPU must go
around the block.


Test
====

Scan is full and mux-based, with 16 chains. ``scan_en`` and ``test_mode`` are both 0 in ``func``
and both 1 in ``shift``. ``test_mode`` opens every clock gate through its test enable and puts the
control domain on ``clk``. The control domain's clock mux is a plain AND-OR cell, so ``test_mode``
changes only while ``clk`` and ``ctrl_clk`` are stopped, or is followed by both resets. Shift runs at 10 ns on the ``clk`` pin. The chains are stitched by
location in the layout, so the RTL has none. The kit's scan flops have only an inverted output,
so a chain inverts at every flop, and the table gives the resulting polarity from ``scan_in`` to
``scan_out``.

.. include:: generated/scan_chains.rst

The control domain's flops take chain 15 alone, because in shift their clock comes through the
clock mux on a branch of its own, and a chain that changed domain would need a lockup latch. The
lengths come from the project's scan shift run on the final layouts, which shifts a pattern
through every chain, and the table is written again by ``make doc-tables`` after that run.


Slice budgets
=============

Every signal across the slice boundary is registered on both sides, in the top near the crossbar
and in the slice at its port cluster, so each boundary path runs from flop to flop. The slice's
constraints give the top 55% of the period and keep 45% for the slice's short hop from its pins
to its port registers, its clock insertion and the flop. The 27 ps of setup uncertainty comes out
of the slice's share. The same budgets serve all four copies.

.. list-table::
   :header-rows: 1
   :widths: 16 36 8 20 20

   * - group
     - ports
     - dir
     - delay in ``func`` (max, min)
     - delay in ``shift`` (max, min)
   * - ``reset``
     - ``rst_n``
     - in
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``updates``
     - ``upd_valid``, ``upd_buffer``, ``upd_index``, ``upd_slot``
     - in
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``commands``
     - ``cmd_valid``, ``cmd_op``, ``cmd_buffer``, ``cmd_tag``
     - in
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``grants``
     - ``chunk_gnt``, ``chunk_gnt_index``
     - in
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``word_ready``
     - ``word_ready``
     - in
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``status``
     - ``buffer_free``, ``busy``
     - out
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``requests``
     - ``chunk_req``
     - out
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``words``
     - ``word_valid``, ``word_data``
     - out
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``scan_in``
     - ``scan_in``
     - in
     - 489 ps, 0
     - 2,500 ps, 0
   * - ``scan_out``
     - ``scan_out``
     - out
     - 489 ps, 0
     - 2,500 ps, 0

The top's share is the input or output delay itself, 55% of the period in ``func`` (489 ps of
889 ps at 1.125 GHz, 458 ps of 833 ps at 1.2 GHz), and 2.5 ns of the 10 ns period in ``shift``.
The slice's share is the rest, 400 ps or 375 ps in ``func``. The table above gives the 1.125 GHz
figures; the slice's constraints compute both from the period.

The flat timing of the assembled design checks the sum. We time the top's and every slice's
final netlist together with their extracted parasitics, in both modes at SS and FF, and split the
worst path through each slice pin at the boundary. The reference is the mean clock arrival at that
slice's registers, measured in the flat design, as the slice's constraints define it.

* For an input, the top's side is the reference plus the input delay, less the arrival at the
  first cell pin inside the slice (setup), or that arrival less the reference (hold).
* For an output, the slice's side is the reference plus the period, less the output delay, the
  uncertainty and the arrival at the slice's output driver (setup), or that arrival less the
  reference and the hold uncertainty (hold).
* The other side is the flat slack less this one, so the two add up to the flat slack of the pin.

A positive figure means that the side kept within its share. The table gives the worst pin of each
group and slice, setup at the worse of the two corners and hold likewise, from ``func`` for the
functional ports and from ``shift`` for the scan ports.

.. include:: generated/slice_budgets.rst

These figures are from the flat timing of the final layouts of run release-9 at 0.833 ns, with
the budgets of the 1.2 GHz grade, and every flat slack through a slice pin was positive. The
slice's side of ``word_ready`` keeps 76.8 ps or more. Two sides use more than their share, and
the other side covers them:

* The top's side of the hold check on the ``words`` outputs falls to -2.5 ps (``u_slice1``) and
  -0.1 ps (``u_slice0``), and holds 1.1 and 2.1 ps at the other two, with no hold buffer on these
  paths, since the slices' registers are clocked behind the top's. The slice's side holds
  17.6 ps or more on ``words``, so the flat hold slack stays positive.
* In ``shift`` the top's side of ``scan_in`` and ``scan_out`` is about -99 to -162 ps. The top's
  own port budget is 2.5 ns as well, so its wire from the die edge to a slice has no share left.
  The slice's side keeps more than 7.2 ns, so shift is not at risk, but the slice's shift budget
  leaves the top nothing for that wire.

The wire cycle of the five-cycle bound, from the crossbar's output registers to each slice's port
registers, is the ``updates`` group.


Estimates and known weaknesses
==============================

* The SRAMs have typical-only timing views. Their arcs are derated by 10% at both corners, so
  every figure on a path through an SRAM, and the power and drop, are estimates.
* Release 2.3 is not signed off. In run release-9 every configuration ends SIGNOFF OPEN at
  both grades on one listed miss of the bench, the drawn anti-diagonal frames of
  ``test=diagonal`` at 94.4% of the bound (95% required), with which the coverage and mutants
  checks cannot run and both netlists' runs of that case fail too; every other check passes
  (record 27). The sign-off command's DRC draws a sample of the windows of each die (36 of 108
  in the slice, 148 of 736 in the binner); record 27 counts what the draws on this release's
  new top covered.
* The hand-off views and their read-back come from run release-9 (``make handoff``).
* The bench's other eleven runs passed in run release-9 at both periods, the workload at 99.4%
  of the bound and the worst one-slice anti-diagonal frame of consecutive tiles at 96.5%.
* Mutant survivors, with the reason for each, are in the README and the testbench documentation.
* The thinnest margins of run release-9: flat setup +5.5 ps at 0.833 ns (``m_axi_wready`` into
  the W registers) and the top's hold +9.2 ps at FF in shift.
* Crosstalk delay and noise are not analysed by the flow or the sign-off.
