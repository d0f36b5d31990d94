Layout pictures
===============

The pictures are drawn from the final streams by ``scripts/gds_image.py`` (KLayout), on the
routing layers alone, so that the slices' own cells and wires show rather than their abstracts.
The supply mesh on M8 and M9 is left out, since it covers the die.

The slice's picture is drawn to show its floorplan. Its SRAM macros have no layout in the
stream and stand there as empty cells, so the script draws each one as a filled outline of
its LEF size and labels it with the cell name (fakeregfile_128x64 for the mask macros,
fakeram7_256x34 for the head macros). Only M1 to M3 are drawn, and the standard-cell rows
show as the striped area between the macros. A pin is a fraction of a pixel wide, so every
M5 pin shape of the slice gets a yellow marker. The signal ports are the marks along the north
edge, which faces the spine in R0, and the small marks on the south edge are VSS pins.

The picture of release 1.2's functional ECO, and ``eco/eco_image.py`` that draws it, stay with
that release's commit (e6b3a2f).

==============================  ==========================================  ===================
Picture                         Made by                                     Layout
==============================  ==========================================  ===================
binner_gds.png                  ``make gds-image-top``, M2 to M7            run release-9
bin_slice_gds.png               ``make gds-image-slice``, M1 to M3 with     run release-6, equal
                                the macro outlines and M5 pin markers       to run release-9's
==============================  ==========================================  ===================
