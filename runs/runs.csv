run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
top-01,2026-12-24,9e4ef3b,binner,final,0.0306,0,-0.0108,0,0,5567,,first routed top; sign-off slack and electrical only; flow stages not yet committed; 36 unbuffered ports; shift hold at the AXI4-Lite inputs (run 04)
top-02,2026-12-24,9e4ef3b,binner,final,-0.0080,-0.0494,0.0067,0,0,5409,,finishing stage's own extraction; repair on global routes only (run 05)
top-03,2026-12-24,9e4ef3b,binner,final,0.0184,0,-0.0035,0,0,5442,,repair on extracted wires; sign-off slack and electrical; 3 tied outputs over the slew limit; shift hold (run 05)
top-04,2026-12-24,9e4ef3b,binner,final,0.0184,0,0.0013,0,0,5478,,shift mode in the routed repair and tied outputs out of the slew limit; slack and electrical pass (run 05)
slice-01,2026-12-23,210102e,bin_slice,route,0.0381,0,0.0150,0,5,2927,,flow figures after the tree; pins beside the M5 straps left 5 router violations and a short that stopped extraction (run 01)
slice-02,2026-12-23,7cfbaf7,bin_slice,signoff,0.0454,0,0.0115,0,0,2923,18365,first whole sign-off; layout and timing pass; bench throughput under 95% stopped coverage mutants gatesim power and ir; cells from synthesis (run 02)
slice-03,2026-12-24,f9946a5,bin_slice,power ir,0.0503,0,0.0085,0,0,2960,,grid as committed in 4ee9cfd; ir 1.15% on the 5.4 um grid and 0.28% on M5 2.16 um and M6 2.7 um with test=random activity; slack from --only slack electrical clocks (run 03)
slice-04,2026-12-24,4ee9cfd,bin_slice,signoff,0.0485,0,0.0048,0,0,2929,21238,whole sign-off; electrical fails on the scan_en tree (335 ps against 320); ir 0.28% (run 06)
slice-05,2026-12-24,1b1338a,bin_slice,signoff slack,0.0415,0,0.0137,0,0,3085,,scan_en and test_mode trees repaired with their cases lifted; hold margin 25 ps; slack electrical clocks pass (run 06)
top-05,2026-12-24,91f05ab,binner,signoff,0.0290,0,0.0148,0,0,5799,38373,first whole sign-off from synthesis; slack clocks routing pass; slices misplaced in the stream (lvs and drc); drop 13.9% at the SRAMs; structure and crossings entries; mutants on RTL (run 07)
slice-06,2026-12-24,5469df4,bin_slice,signoff,0.0415,0,0.0137,0,0,3085,23402,SIGNOFF PASS; layout rebuilt from synthesis at 594b26c (same slice RTL); ir 0.28%; power 62.8 mW; recorded in runs/signoff.csv (run 08)
top-06,2026-12-24,6ebeda6,binner,signoff,0.0371,0,0.0145,0,16,5799,37721,whole sign-off on the routed top (RTL a3a702e); all checks pass but ir (12.9% VDD and 4.9% VSS against 2.4%) and drc (16 M4.S.2 markers); levels passes on the signed-off slice; power 289 mW (run 09)
top-07,2026-12-24,e0d53d2,binner,signoff,0.0370,0,0.0145,0,16,5772,37759,M8 and M9 straps of 2 um every 10 um and bump points along the straps under each pad: drop 1.7% VDD and 2.3% VSS; all checks pass but 16 DRC markers inside u_slice3 (run 10)
top-08,2026-12-24,e0d53d2,binner,signoff,0.0370,0,0.0145,0,16,5772,37759,same layout as top-07 with the drop rows off the pending list; SIGNOFF OPEN on the 16 DRC markers inside u_slice3 (run 10)
slice-07,2026-12-24,d1c82c9,bin_slice,route,,,,0,794,5721,,first layout at 126.144 x 85.32 um: 794 router violations at the east mask column's pins with the M5 straps out of phase; extraction refused the layout (run 11)
slice-08,2026-12-24,d1c82c9,bin_slice,final,0.0344,0,0.0108,0,0,5486,20177,126.144 x 85.32 um with the strap vias off the mask pins and the ECO stage: 51.0% of the outline (run 11)
slice-09,2026-12-24,d1c82c9,bin_slice,final,0.0300,0,0.0110,0,0,5475,,123.66 x 85.32 um at the die-area goal's minimum: 51.9% of the outline (run 11)
slice-10,2026-12-24,eb63623,bin_slice,signoff,0.0358,0,0.0108,0,0,5451,19926,120.96 x 85.32 um for 53% (52.8%); whole sign-off fails on mutants (25 of 30), the die-area goal and the record; every other check passes (run 11)
top-09,2026-12-24,dad1a74,binner,groute,-0.0005,-0.0005,,5481,,,,derived die 315.6 x 225.7 um with a 55 um spine and a 2 um gap beside the staging column, on early slice views (run 12)
top-10,2026-12-24,eb63623,binner,groute,0.0292,0,,100,,,,319.1 x 227.9 um: 57 um spine at 1.4:1, 2 um gap (run 12)
top-11,2026-12-24,eb63623,binner,groute,-0.0326,-0.0544,,163,,,,queue pair moved 3 um above the south row; undone (run 12)
top-12,2026-12-24,eb63623,binner,final,-0.0410,-0.2786,0.0113,32,0,,,6 um gap beside the staging column, density 0.6: write master's port paths miss (run 12)
top-13,2026-12-24,eb63623,binner,final,-0.0701,-1.8794,0.0109,60,0,,,density 0.5: the chunk allocator's compare chain spreads and misses (run 12)
top-14,2026-12-24,eb1eab5,binner,slack,0.0031,0,-0.0024,60,0,,,density 0.55 and the master's pins along the whole east edge; sign-off slack: setup met, one hold end from the control clock at -2.4 ps (run 12)
top-15,2026-12-24,eb1eab5,binner,ir,,,,,,,,same layout; sign-off drop 2.45% on VSS with one VSS strap under each pad (run 12)
top-16,2026-12-24,38ec5a5,binner,slack,0.0031,0,0.0096,60,0,,,control-clock ends under 10 ps of hold buffered in the ECO: sign-off slack passes (run 12)
slice-11,2026-12-24,df197fb,bin_slice,signoff,0.0358,0,0.0108,0,0,5451,19926,whole run from a clean checkout: SIGNOFF PASS on the corrected die goal (run 14)
top-17,2026-12-24,df197fb,binner,signoff,0.0031,0,0.0096,0,0,5911,39195,whole run: SIGNOFF PASS; own checks fail flat timing (-43.0 ps at an AXI output) and the channels (12.02 um) (run 14)
top-18,2026-12-24,b949878,binner,slack,0.0254,0,0.0069,0,0,,37131,release-1's top from its tree stage with the tree balanced on routed wires: spread 174.6 -> 62.4 ps at SS (run 15)
top-19,2026-12-24,eb5fbe2,binner,final,0.0061,0,0.0112,0,0,,,same with a buffer ahead of each slice clock pin: flat timing +2.6 ps at SS, passes in both modes (run 15)
slice-12,2026-12-24,c55feb0,bin_slice,signoff,0.0454,0,0.0108,0,0,5450,19657,run release-2 from a clean checkout: SIGNOFF PASS recorded and under the release bars; head-bank rule (ty + ty/4 + 3q) mod 4 (run 16)
top-20,2026-12-24,c55feb0,binner,signoff,0.0170,0,0.0099,0,0,5747,37096,run release-2: SIGNOFF PASS recorded and under the release bars; own checks pass, flat timing +6.9 ps (run 16)
slice-13,2026-12-24,306214d,bin_slice,final,0.0340,0,0.0118,0,0,,18596,"trial 1: placement without its own buffering, macros three tree levels early, chains by leaf; flow's finish slack (run 17)"
top-21,2026-12-24,306214d,binner,final,0.0101,0,0.0121,0,0,,28384,"trial 1 on slice-13: crosstalk cure off, placement without its own buffering, SRAMs three levels early; flow's finish slack (run 17)"
slice-14,2026-12-24,306214d,bin_slice,final,0.0335,0,0.0116,0,0,,18362,trial 2: tree setup margin 25 ps alone; undone (run 17)
slice-15,2026-12-24,306214d,bin_slice,final,0.0339,0,0.0102,0,0,,18537,trial 3: hold repair of ends under a 10 ps margin only (run 17)
top-22,2026-12-24,306214d,binner,final,0.0173,0,0.0100,0,0,,27649,trial 3 on slice-15 (run 17)
slice-16,2026-12-24,306214d,bin_slice,slack,0.0631,0,0.0098,0,0,,18309,"trial 4: setup margins 25/25/10 ps; sign-off slack passes, electrical fails port_buffers at scan_out[2] (run 17)"
top-23,2026-12-24,306214d,binner,slack,0.0221,0,0.0082,0,0,,27043,"trial 4 on slice-16: sign-off electrical fails the slew of 11 scan-enable pins, 324.8 ps (run 17)"
slice-17,2026-12-24,6a8beb2,bin_slice,slack,0.0682,0,0.0106,0,0,,18208,trial 5: scan outputs buffered after the re-stitch; sign-off slack and electrical pass (run 17)
top-24,2026-12-24,8496205,binner,slack,0.0238,0,0.0069,0,0,,27043,"trial 6: scan-enable tree repaired with its cases lifted, on slice-17's views; sign-off slack and electrical pass (run 17)"
slice-18,2026-12-24,8496205,bin_slice,signoff,0.0682,0,0.0106,0,0,5343,18208,"second release candidate: SIGNOFF PASS, but 51.8% against the own check's 52% (run 17)"
slice-19,2026-12-24,9ea6f0a,bin_slice,final,0.0576,0,0.0084,0,0,5337,18285,"trial 7: outline 118.422 x 85.32 um, 52.8% (run 17)"
top-25,2026-12-24,9ea6f0a,binner,final,0.0112,0,0.0103,0,0,,27153,trial 7 on slice-19; own flat timing +7.0 / +10.3 ps (run 17)
slice-20,2026-12-25,9ea6f0a,bin_slice,signoff,0.0660,0,0.0104,0,0,5337,18285,run release-3: SIGNOFF PASS recorded (run 18)
top-26,2026-12-25,9ea6f0a,binner,signoff,0.0133,0,0.0094,0,0,4869,27153,"run release-3: SIGNOFF PASS recorded; own checks pass, flat timing +7.0 ps; 100,293 placed cells in all (run 18)"
eco-01,2026-12-25,0413e80,binner_eco,final,,,,0,0,,,"first ECO trial, working tree before 0413e80: 139 cone gates, estimate -534 ps into INIT_DONE; a name clash took every net's wires off and the router's first pass left 3,356 violations (run 19)"
eco-02,2026-12-25,0413e80,binner_eco,final,0.0125,0,0.0103,0,0,,27221,"72 cone gates after gate matching and INIT_DONE's set as INIT_BUSY and idle; flow's extraction; structure and equivalence failed on a loop closed by the tree-buffer search (run 19)"
eco-03,2026-12-25,bbe53bc,binner_eco,signoff,0.0133,0,0.0097,0,0,4876,27221,"search through frozen cells only; sign-off equiv, rtl, structure, frozen, slack and electrical pass; own checks pass, flat +5.8 / +10.3 ps (run 19)"
slice-21,2026-12-25,e6b3a2f,bin_slice,signoff,0.0660,0,0.0104,0,0,5337,18285,run release-4: SIGNOFF PASS recorded (run 19)
top-27,2026-12-25,e6b3a2f,binner,signoff,0.0133,0,0.0094,0,0,4869,27153,"run release-4, release 1.1 rebuilt: SIGNOFF PASS recorded (run 19)"
eco-04,2026-12-25,e6b3a2f,binner_eco,signoff,0.0133,0,0.0097,0,0,4876,27221,"run release-4, release 1.2: SIGNOFF PASS recorded; 76 cells added, 8 removed, 176 nets rerouted (run 19)"
slice-22,2026-12-25,4ea8b18,bin_slice,signoff,0.0516,0,0.0100,0,0,5373,,"run trial-1200-1: merged RTL, flow at 833 ps; bin_slice_1200 slack and electrical pass (run 20)"
top-28,2026-12-25,4ea8b18,binner,signoff,-0.0424,-0.1326,0.0098,0,0,,,"run trial-1200-1: binner_1200 slack fails on m_axi_wready into the beat slots' clock gates, 4 ends; flat -56.0 / +10.2 ps (run 20)"
top-29,2026-12-25,9d8b8bc,binner,signoff,0.0174,0,0.0096,0,0,,,"run trial-1200-2: write master readies off clock-gate enables; binner_1200 slack passes; flat +4.4 / +10.2 ps (run 21)"
top-30,2026-12-25,34f0c3f,binner,signoff,0.0183,0,0.0058,0,0,,,"run trial-1200-3: and prim_ inputs; binner_1200 +18.3 / +5.8 ps, binner at 0.889 ns +74.3 ps; flat +1.8 / +10.1 at 833, +57.8 at 889 (run 21)"
slice-23,2026-12-25,d0cd02e,bin_slice,signoff,0.0889,0,0.0100,0,0,5373,19185,"run release-5: SIGNOFF PASS recorded at 1.125 GHz, +51.6 ps at 1.2 GHz (bin_slice_1200 PASS); pins moved from release 1.2's, not released (run 22)"
top-31,2026-12-25,d0cd02e,binner,signoff,0.0743,0,0.0058,0,0,,28367,"run release-5: SIGNOFF PASS recorded at 1.125 GHz, +18.3 ps at 1.2 GHz (binner_1200 PASS); flat +57.8 / +1.8 ps; 966 pins moved from release 1.2's, not released (run 22)"
top-32,2026-12-25,1550904,binner,signoff,0.0116,0,0.0011,0,0,,,"trial 4: release 1.2's pins at both levels; binner_1200 slack +11.6 / +1.1 ps (shift hold at s_axil_wdata), flat +2.6 / +10.1 (run 22)"
slice-24,2026-12-25,1550904,bin_slice,signoff,0.0929,0,0.0100,0,0,5362,19155,"run release-6, release 2.0: SIGNOFF PASS recorded at 1.125 GHz; bin_slice_1200 PASS at +57.3 ps (run 23)"
top-33,2026-12-25,1550904,binner,signoff,0.0676,0,0.0011,0,0,,29584,"run release-6, release 2.0: SIGNOFF PASS recorded at 1.125 GHz; binner_1200 PASS at +11.6 / +1.1 ps; flat +58.6 / +2.6 ps; own checks 10 of 10 (run 23)"
top-34,2026-12-25,7278aa6,binner,signoff,0.0632,0,0.0084,0,0,,27891,"trial A: the kit's extraction rules in the top's hooks, tree stage still on the wire values; 839 hold buffers; binner_1200 slack +7.2 ps, 4.4 ps under release 2.0 (run 24)"
top-35,2026-12-25,349ee3c,binner,final,-0.0052,0,0.0101,0,0,,29169,"trial B, working tree: the plan's tree changes on release 2.0's estimates (frame control copies and chunk limit two levels up, link gate one up, beat and buffer slot gates delayed, SRAMs four levels up); 2,354 hold buffers; flow's own final figures at 0.833 ns, not signed off (run 24)"
top-36,2026-12-25,81dfe13,binner,signoff,0.0932,0,0.0052,0,0,,27404,"trial C: 81dfe13's flow with the hold margin at 10 ps; 721 hold buffers; binner_1200 +37.2 ps; flat hold 10.0 ps in func, under release 2.0's 10.1 (run 24)"
top-37,2026-12-25,81dfe13,binner,signoff,0.0801,0,0.0086,0,0,,27439,"trial D: 81dfe13's flow; 770 hold buffers; binner_1200 +24.1 ps; flat +70.8 / +14.8 ps setup, +10.9 ps hold; final DEF equal to run release-7's (run 24)"
slice-25,2026-12-25,33afd32,bin_slice,signoff,0.0929,0,0.0100,0,0,5362,19155,"run release-7, release 2.1: SIGNOFF PASS recorded and under --release at 1.125 GHz; bin_slice_1200 PASS at +57.3 ps, also under --release; layout equal to release 2.0's (run 25)"
top-38,2026-12-25,33afd32,binner,signoff,0.0801,0,0.0086,0,0,,27439,"run release-7, release 2.1: SIGNOFF PASS recorded and under --release at both grades (binner_1200 +24.1 / +8.6 ps); flat +70.8 / +14.8 ps; own checks 12 of 12; 770 hold buffers, 104,059 placed cells in all (run 25)"
slice-26,2026-12-26,1f7cedd,bin_slice,signoff,0.0929,0,0.0100,0,0,5362,19155,"run release-8, release 2.2: SIGNOFF OPEN recorded at both grades on the listed test=diagonal miss (drawn blocks 94.4%), which also stops coverage and mutants; FAIL under --release on it alone; final DEF equal to release 2.1's (run 26)"
top-39,2026-12-26,1f7cedd,binner,signoff,0.0801,0,0.0086,0,0,,27439,"run release-8, release 2.2: SIGNOFF OPEN recorded at both grades (binner_1200 +24.1 / +8.6 ps) on the listed test=diagonal miss and the slice's OPEN report; flat +70.8 / +14.8 ps; own checks 12 of 12; hold gap 3.3 ps FF, 6.0 ps SS; final DEF equal to release 2.1's (run 26)"
top-40,2026-12-26,d50484a,binner,signoff-slack,0.0116,0,0.0091,0,0,,,"trial A: the mended RTL and constraints on release 2.2's flow; figures of binner_1200 --only slack (0.833 ns); ECO hold buffers on the m_axi_wready trunk; flat +4.2 ps at 0.833 ns (run 27)"
top-41,2026-12-26,40a5f56,binner,signoff-slack,0.0232,0,0.0091,0,0,,27385,"trial B: the ECO's hold repair keeps 12 ps of setup; binner_1200 --only slack; 1,095 hold buffers; flat +18.9 ps at 0.833 ns (run 27)"
top-42,2026-12-26,40a5f56,binner,signoff-slack,0.0245,0,0.0095,0,0,,27330,"trial C: B with the coverage engine's step gate one tree level up (uncommitted then, in 3818372); binner_1200 --only slack; 1,069 hold buffers; flat +19.8 ps (run 27)"
top-43,2026-12-26,3818372,binner,signoff-slack,0.0242,0,0.0092,0,0,,27230,"trial E: C with the slices at least 5 ps behind the top at both corners; binner_1200 --only slack; 904 hold buffers; flat +5.5 ps; DEF equal to run release-9's (run 27)"
top-44,2026-12-26,3818372,binner,final,0.0113,0,0.0113,0,0,,27212,"trial F: E with 15 ps of setup kept in the tree and route stages' hold repair (uncommitted, not kept); flow figures at 0.833 ns; 915 hold buffers; flat -1.5 ps, not taken (run 27)"
slice-27,2026-12-26,9d78849,bin_slice,signoff,0.0929,0,0.0100,0,0,5362,19155,"run release-9, release 2.3: SIGNOFF OPEN recorded at both grades on the listed test=diagonal miss (drawn blocks 94.4%), which also stops coverage and mutants; FAIL under --release on it alone; final DEF equal to release 2.2's (run 27)"
top-45,2026-12-26,9d78849,binner,signoff,0.0802,0,0.0092,0,0,,27230,"run release-9, release 2.3: SIGNOFF OPEN recorded at both grades (binner_1200 +24.2 / +9.2 ps) on the listed test=diagonal miss and the slice's OPEN report; flat +61.5 / +5.5 ps; own checks 12 of 12; 904 hold buffers; 103,850 placed cells in all (run 27)"
