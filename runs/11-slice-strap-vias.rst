Slice: M4 line ends at the mask pins, and the new outline
=========================================================

The top's sign-off of the first full pass (run 10) left 16 M4.S.2 markers (M4 end-to-end
spacing, 37 nm against 40 nm) inside ``u_slice3``. The slice's own sign-off draws a sample of
its DRC windows and had passed without them. The flow's own KLayout deck was run once on the
whole slice GDS for the V3, M4, V4, M5 and V5 rules, as a diagnosis (3.5 minutes a run; the
whole deck did not finish its front-end rules in an hour and was stopped):

==============  ================  ======================  ==========================
Rule            first full pass   after, 128.0 x 86.1 um  after, 126.144 x 85.32 um
==============  ================  ======================  ==========================
M4.S.2          48 (24 places)    0                       0
M4.S.3          202               64                      77
V4.M5.AUX.2     90                14                      14
==============  ================  ======================  ==========================

The other classes that the deck reports were there before and are among the rules that the
sign-off command does not judge for ASAP7. M1 to M3, V0 to V2, M6 and up and the front-end
rules were not read in this diagnosis.

The markers lay every 2.304 um along the west edge of the east mask column (x 119.26 against
119.29), in both of its macros. The macro's M4 signal pins reach to 24 nm from its edge, and its
M4 supply bars begin 48 nm in, on the rows of some of those pins. Where an M5 strap crossed a
bar at that end, the grid put its single VIA45 on the bar's end, 37 nm from the wire that the
router ends on the pin, and the router can move neither. The grid script now removes every
strap via whose M4 pad lies within 40 nm of a macro signal pin on the same or the next track
(76 vias; every bar keeps three or four), and sets the M5 straps' offset from the east mask
column's pin edge rather than from the die origin.

The second part came from the new outline. At 126.144 x 85.32 um the straps stood 0.3 um west
of the pin edge, and the slice's route ended with 794 violations at those pins (334 M4
spacing, 156 M4 shorts, 216 end-of-line keep-outs), after which the extraction of the finishing
stage refused the layout (RCX-0577, 160 faults). With the straps held in phase with the column,
the route ends with no violation at 128.0, 126.144, 123.66 and 120.96 um.

The slice was then sized for 53% at its measured cell area (the plan, Slice outline): at
126.144 um it held 5,486 um2 (51.0%), at 123.66 um 5,475 um2 (51.9%, the die-area goal's
minimum), and at 120.96 um 5,451 um2, 52.8%.
