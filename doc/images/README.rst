Layout pictures
===============

The pictures are drawn from the final streams by ``scripts/gds_image.py`` (KLayout), on the
routing layers alone, so that the slices' own cells and wires show rather than their abstracts.
The supply mesh on M8 and M9 is left out, since it covers the die.

==============================  ==========================================  ===================
Picture                         Made by                                     Layout
==============================  ==========================================  ===================
binner_gds.png                  ``make gds-image-top``, M2 to M7            run release-2
bin_slice_gds.png               ``scripts/gds_image.py --show M2 M3 M4      run release-2
                                M5 M6`` on the slice's final stream
==============================  ==========================================  ===================
