Placed cells by cause, and their recovery
=========================================

Release 1.0 (run release-2, c55feb0) placed 115,724 cells, fill and taps aside: four slices of
19,657 and a top of 37,096, against the specification's estimate of about 104,000. Synthesis gives
16,720 a slice and 22,376 at the top, so the layouts added 18% to each slice and 66% to the top.
``scripts/cell_census.py`` now counts each finished level's cells by the stage that added them
(the stages' DEFs), splits the hold buffers by the path that each one pads (mode, clock pair and
the units at its two ends, timed by ``scripts/hold_census.tcl`` at the fast corner in both
modes) and the repeaters by the kind of net that they drive. It takes logic and flops as
synthesis's only where the synthesized netlist holds them, and fails on a cell that falls in no
class or a hold buffer on no timed path; run on a DEF of a later stage against an older netlist,
it stopped at the first inverter that the netlist did not hold. ``make census-slice`` and
``make census-top`` run it.

Census of release 1.0
---------------------

Run on release-2's final databases (``bin_slice`` first, then ``binner``):

::

   placed cells by the stage that added them         place         cts       route         eco       final      in all
   ties                                                 32           0           0           0           0          32
   hold buffers                                          0        1183         407          94           0        1684
   repeaters and repair buffers                        906          79          87           0           0        1072
   logic rebuilt by repair                               0         224           0           0           0         224
   port buffers                                        123           0           0           0           0         123
   clock tree                                            0         175           0           0           0         175
   scan lockups                                          0           0           0           0           0           0
   flops, scan flops included                         2933           0           0           0           0        2933
   clock gates                                          22           0           0           0           0          22
   logic from synthesis                              13392           0           0           0           0       13392
   all                                               17408        1661         494          94           0       19657

   hold buffers by mode and clock pair         cells
   functional, clk to clk                       1111
   scan shift, scan_clk to scan_clk              573
   all                                          1684

   hold buffers by mode and the units at the ends of their path         cells
   functional, u_update to mask SRAM                                      669
   functional, u_walker to head SRAM                                      252
   scan shift, u_output to u_output                                       210
   scan shift, u_touched to u_touched                                     139
   functional, port chunk_ to (top level)                                  75
   functional, u_walker to mask SRAM                                       51
   functional, port upd_ to (top level)                                    41
   scan shift, u_reserve to u_reserve                                      36
   scan shift, u_walker to u_walker                                        32
   scan shift, u_output to (top level)                                     17
   scan shift, u_reserve to u_output                                       16
   scan shift, u_walker to u_touched                                       15
   scan shift, u_output to u_update                                        15
   scan shift, u_output to u_reserve                                       15
   scan shift, u_reserve to (top level)                                    14
   functional, port cmd_ to (top level)                                    13
   17 other pairs of units                                                 74
   all                                                                   1684

   repeaters and repair buffers by net and stage         place         cts       route         eco       final      in all
   other nets                                              656          66          83           0           0         805
   high fanout                                             207           7           4           0           0         218
   SRAM writes and addresses                                35           6           0           0           0          41
   ports                                                     5           0           0           0           0           5
   long nets                                                 3           0           0           0           0           3
   all                                                     906          79          87           0           0        1072

::

   placed cells by the stage that added them         place         cts       route         eco       final      in all
   ties                                                 54           0           0           0           0          54
   hold buffers                                         29        1981        1483          38           0        3531
   repeaters and repair buffers                       2891         347        6366          11           0        9615
   logic rebuilt by repair                              58          90          26           0           0         174
   port buffers                                        723           0           0           0           0         723
   clock tree                                            0         727           0           0           0         727
   scan lockups                                          0           0           0           0           0           0
   flops, scan flops included                         8208           0           0           0           0        8208
   clock gates                                          61           0           0           0           0          61
   logic from synthesis                              14003           0           0           0           0       14003
   all                                               26027        3145        7875          49           0       37096

   hold buffers by mode and clock pair         cells
   functional, clk to clk                       2589
   scan shift, scan_clk to scan_clk              454
   functional, ctrl_clk to ctrl_clk              317
   functional, ctrl_clk to clk                   129
   functional, clk to ctrl_clk                    42
   all                                          3531

   hold buffers by mode and the units at the ends of their path         cells
   functional, u_block_gatherer to staging SRAM                          1263
   functional, u_entry_queue to queue SRAM                                417
   functional, u_axi_write_master to u_axi_write_master                   368
   functional, port s_axil_ to u_reg_block                                312
   functional, u_coverage_engine to u_coverage_engine                     241
   scan shift, u_axi_write_master to u_axi_write_master                   237
   functional, u_reg_block to u_frame_control                             116
   functional, port prim_ to u_input_link                                 109
   functional, slice to u_entry_merge                                     101
   functional, u_entry_merge to u_entry_merge                              46
   functional, u_frame_control to u_reg_block                              42
   scan shift, u_entry_merge to u_entry_merge                              42
   scan shift, u_entry_queue to u_entry_queue                              30
   functional, port m_axi_ to u_axi_write_master                           27
   scan shift, u_coverage_engine to u_coverage_engine                      24
   scan shift, u_axi_write_master to u_frame_control                       14
   48 other pairs of units                                                142
   all                                                                   3531

   repeaters and repair buffers by net and stage         place         cts       route         eco       final      in all
   other nets                                              562          21        2940           0           0        3523
   SRAM writes and addresses                               862          21        2013           8           0        2904
   ports                                                   914         211         500           0           0        1625
   long nets                                               262          11         670           2           0         945
   slice port buses                                        124          20          87           0           0         231
   high fanout                                             116           4          86           1           0         207
   crossbar                                                 51          59          51           0           0         161
   SRAM reads (staging, queue)                               0           0          19           0           0          19
   all                                                    2891         347        6366          11           0        9615

Causes
------

The paths and nets behind each large class were read in the logs and the timing reports before
anything changed.

* The top's global-route repair inserted 6,687 buffers in 6,414 nets, and its log gives the cause:
  5,220 of them were nets into or over the hardened slices, buffered for sharper edges. The place-and-route
  tool buffers nets into the hardened slices and across them against crosstalk, although no
  limit of the sign-off asks for it and the sign-off's timing has no crosstalk term. These are
  the "SRAM writes", "other nets", "ports" and "long nets" rows of the route stage above. The
  cure is turned off in tools/top_hooks.tcl.
* Timing-driven placement also buffers and sizes while it weights nets. It added 357 um2 at
  the top (about 3,800 buffers, of which the setup repair after it took out 1,029 again) and
  111 um2 in the slice (1,162 buffers). It now weights nets only
  (``-keep_resize_below_overflow 0``), and the repairs after it buffer where a limit or a path
  asks.
* The SRAM macros' typical-only views ask 50 ps of hold on every input at every corner. With
  their clock pins at the registers' depth, 1,680 hold buffers stood on the writes of the top's
  staging and queue macros and 972 on those of the slice's mask and head macros. At the top the
  SRAMs were clocked 40 to 60 ps after the gated registers that write them at FF, since each
  had a buffer of its own behind the leaf level. Their writes had 375 ps of setup to spare in
  the slice and about 20 ps behind four hold buffers at the top, and the slice's critical path
  is a head macro's read. The SRAMs are now clocked from three tree levels above the leaf,
  60 to 90 ps ahead of the registers' mean at FF in the slice and 32 ps at the top (run release-3).
* The hold repair also pads ends that already meet the margin, to keep slack in hand. In trial
  1 below, 2,058 of the top's 2,092 hold buffers stood on paths with 20 to 70 ps of hold after
  routing, against a margin of 6 ps. Every hold repair now pads only the ends under its margin
  (a setting of the tool's repair, kept in tools/), and every margin is 10 ps, the hold that each level's worst end
  should keep at sign-off.
* The slice's chains were stitched by location before its tree, so 573 of its hold buffers
  padded shift paths between neighbours on different clock leaves. The top had already been
  stitched again by leaf after its tree. Both levels now share that step
  (flow/scan_restitch.tcl).

Trials
------

Each trial ran the whole flow of the level from the first stage that it changed. Slack is the
flow's own reading at its finish stage on its extraction (release-2's read 39.1 and 11.1 ps in
the slice and 8.2 and 10.2 ps at the top, where sign-off read +45.4 and +10.8 and +17.0 and
+9.9 ps). A top trial ran on the views of the slice trial in the same row. Cells are placed
cells without fill and taps.

====  ==================================================  =============  =============  =============  =============
no.   change, on top of the row before                    slice cells    slice setup,   top cells      top setup,
                                                                         hold (ps)                     hold (ps)
====  ==================================================  =============  =============  =============  =============
0     release-2                                           19,657         39.1, 11.1     37,096         8.2, 10.2
1     placement without its own buffering, SRAMs three    18,596         34.0, 11.8     28,384         10.1, 12.1
      levels early, the slice's chains by leaf, the
      top's crosstalk cure off
2     slice tree's setup margin 25 ps alone (undone:      18,362         33.5, 11.6     not run        not run
      the route stage lost the gain)
3     hold repair of ends under the margin only, 10 ps    18,537         33.9, 10.2     27,649         17.3, 10.0
      at every stage
4     slice setup margins 25, 25 and 10 ps at tree,       18,309         55.3, 10.6     27,043         16.0, 10.2
      global route and ECO
5     each scan output buffered again after the           18,208         61.7, 11.0     not run        not run
      re-stitch
6     the top's scan-enable tree repaired with its        not run        not run        27,043         15.9, 10.3
      cases lifted (on trial 4's top, from its route)
7     slice outline 118.422 x 85.32 um                    18,285         57.6, 8.4      27,153         11.2, 10.3
====  ==================================================  =============  =============  =============  =============

Sign-off's slack and electrical checks judged trials 4, 5 and 6. Trial 4's slice read +63.1 and
+9.8 ps but failed ``port_buffers``: re-stitching had taken the old chains' output buffers away,
and ``scan_out[2]`` met the last flop's functional loads with no buffer between. The first
release candidate (b9cbe0f) failed the same item, and trial 5 passed with +68.2 and +10.6 ps.
Trial 4's top failed the slew limit at 11 pins of one branch of the scan enable's tree
(324.8 ps against 320 at SS). The crosstalk cure had happened to buffer that tree, which the
repair otherwise passes by while the scan enable stands under case analysis. Trial 6 passed
(+23.8 ps setup; +6.9 ps hold, on the views of trial 5's slice rather than its own). The second
candidate (8496205) gave ``bin_slice`` SIGNOFF PASS with +68.2 and +10.6 ps, but held 5,343 um2
of cells, taps and macros in the 120.96 x 85.32 um outline, 51.8%, under the 52% of the own
target check, and it was stopped during the top's sign-off. Trial 7 takes the smallest outline
inside the die goal. Its own flat timing read +7.0 ps setup at SS and +10.3 ps hold at FF,
against +6.9 and +10.2 ps in release-2.

Trial 2 was undone. Trial 4's setup margins took the slice from 33.9 to 55.3 ps with 228 fewer
cells, because its repair rebuilt cones of logic where trial 3 had buffered them; the slice kept
that setup at sign-off. The top's clock tree came out smaller in every trial (727 cells in
release-2, 474 to 686 in the trials and 510 in release-3), which was not studied further.

Census of release 1.1
---------------------

Run release-3 (record 18, 9ea6f0a) against run release-2, placed cells without fill and taps
(slice counts are for one copy; the four slices and the top hold 115,724 before and 100,293
after):

==============================  ============  ============  ============  ============
class                           slice before  slice after   top before    top after
==============================  ============  ============  ============  ============
ties                            32            32            54            54
hold buffers                    1,684         118           3,531         928
repeaters and repair buffers    1,072         1,192         9,615         2,258
logic rebuilt by repair         224           0             174           208
port buffers                    123           122           723           998
clock tree                      175           138           727           510
scan lockups                    0             0             0             0
flops, scan flops included      2,933         2,933         8,208         8,208
clock gates                     22            22            61            61
logic from synthesis            13,392        13,728        14,003        13,928
all cells                       19,657        18,285        37,096        27,153
==============================  ============  ============  ============  ============

The full census of run release-3, ``bin_slice`` first:

::

   placed cells by the stage that added them         place         cts       route         eco       final      in all
   ties                                                 32           0           0           0           0          32
   hold buffers                                          0         109           5           4           0         118
   repeaters and repair buffers                        346         809          37           0           0        1192
   logic rebuilt by repair                               0           0           0           0           0           0
   port buffers                                        119           3           0           0           0         122
   clock tree                                            0         138           0           0           0         138
   scan lockups                                          0           0           0           0           0           0
   flops, scan flops included                         2933           0           0           0           0        2933
   clock gates                                          22           0           0           0           0          22
   logic from synthesis                              13728           0           0           0           0       13728
   all                                               17180        1059          42           4           0       18285

   hold buffers by mode and clock pair         cells
   functional, clk to clk                         97
   scan shift, scan_clk to scan_clk               21
   all                                           118

   hold buffers by mode and the units at the ends of their path         cells
   functional, port chunk_ to (top level)                                  56
   functional, port upd_ to (top level)                                    21
   functional, port cmd_ to (top level)                                     9
   functional, u_walker to u_walker                                         8
   scan shift, u_output to u_output                                         8
   scan shift, u_touched to u_touched                                       4
   scan shift, u_walker to u_walker                                         2
   scan shift, u_walker to u_touched                                        2
   scan shift, port scan_ to u_touched                                      2
   functional, port rst_ to (top level)                                     1
   functional, port word_ to u_output                                       1
   scan shift, u_walker to u_update                                         1
   scan shift, u_reserve to u_output                                        1
   functional, u_update to u_update                                         1
   scan shift, u_output to u_touched                                        1
   all                                                                    118

   repeaters and repair buffers by net and stage         place         cts       route         eco       final      in all
   other nets                                              140         725          31           0           0         896
   high fanout                                             182          58           6           0           0         246
   SRAM writes and addresses                                15          22           0           0           0          37
   long nets                                                 9           0           0           0           0           9
   ports                                                     0           4           0           0           0           4
   all                                                     346         809          37           0           0        1192

::

   placed cells by the stage that added them         place         cts       route         eco       final      in all
   ties                                                 54           0           0           0           0          54
   hold buffers                                         26         396         506           0           0         928
   repeaters and repair buffers                       1587         566         105           0           0        2258
   logic rebuilt by repair                             113          95           0           0           0         208
   port buffers                                        994           4           0           0           0         998
   clock tree                                            0         510           0           0           0         510
   scan lockups                                          0           0           0           0           0           0
   flops, scan flops included                         8208           0           0           0           0        8208
   clock gates                                          61           0           0           0           0          61
   logic from synthesis                              13928           0           0           0           0       13928
   all                                               24971        1571         611           0           0       27153

   hold buffers by mode and clock pair         cells
   functional, clk to clk                        482
   functional, ctrl_clk to ctrl_clk              174
   scan shift, scan_clk to scan_clk              147
   functional, ctrl_clk to clk                   125
   all                                           928

   hold buffers by mode and the units at the ends of their path         cells
   functional, slice to u_entry_merge                                     180
   functional, port s_axil_ to u_reg_block                                174
   functional, u_reg_block to u_frame_control                             122
   functional, u_coverage_engine to u_coverage_engine                     122
   functional, port prim_ to u_input_link                                 109
   scan shift, u_axi_write_master to u_axi_write_master                    61
   functional, u_entry_queue to queue SRAM                                 31
   scan shift, u_entry_merge to u_entry_merge                              29
   functional, port m_axi_ to u_axi_write_master                           17
   functional, u_frame_control to u_axi_write_master                       17
   scan shift, u_entry_queue to u_entry_queue                              12
   scan shift, u_axi_write_master to u_tag_table                           11
   scan shift, u_coverage_engine to u_coverage_engine                       8
   scan shift, u_tag_table to u_tag_table                                   3
   scan shift, u_entry_merge to u_coverage_engine                           3
   functional, u_reg_block to u_chunk_allocator                             3
   20 other pairs of units                                                 26
   all                                                                    928

   repeaters and repair buffers by net and stage         place         cts       route         eco       final      in all
   other nets                                              999         400          56           0           0        1455
   SRAM writes and addresses                               279          37          37           0           0         353
   high fanout                                             106          52           4           0           0         162
   long nets                                               112          24           4           0           0         140
   ports                                                    56          31           2           0           0          89
   crossbar                                                 14          18           0           0           0          32
   slice port buses                                         21           4           2           0           0          27
   all                                                    1587         566         105           0           0        2258

What remains: in the slice, 97 of its 118 hold buffers pad the input ports' registers against
the top's clock budget, and the 809 repeaters of its tree stage are its 25 ps setup aim. At the
top, the 928 hold buffers stand mostly on the slices' queue words into the entry merge (180),
the AXI4-Lite inputs (174), the register block's copies into the frame control (122) and the
coverage engine's own pipeline (122), and 998 port buffers remain, one at each switching port.
None of these was changed in this release. The top's port buffers rose from 723 to 998, one for
each switching port, which was not studied further.
