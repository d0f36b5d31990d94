Slice pins beside the M5 straps
===============================

The first route of the slice, from the placed database of the committed
floorplan, left five violations that the router could not clear, all on M5 at
the north edge::

    [WARNING DRT-9910] 5 violations are left after 6 rounds; this layout does not close.
    Violations left: 3 Metal Spacing on M5, 1 Lef58EolKeepOut on M5, 1 Short on M5.
      3 at ( 102.98 86.05 ) - ( 103.15 86.15 ): pins or wires hemmed in by obstructions or supply wires

The pins of ``word_data[28]``, ``[29]``, ``[46]`` and ``[47]`` had been placed
on the M5 tracks right beside a VDD strap, because the pins were placed before
the power grid was built. The pin of ``word_data[29]`` touched the strap, so
the extraction of the finished slice stopped on the short as well
(``RCX-0577``).

The floorplan now builds the grid first and closes a band of 0.1 um on each
side of every M5 strap in the pin cluster to pins. The straps are found in the
database, so the bands follow the grid's pitch.

===========================  ===========  =========
Figure                       Before       After
===========================  ===========  =========
Router violations            5 (M5)       0
Extraction                   stopped      clean
Setup slack after the tree   +38 ps       +28 ps
Hold slack after the tree    +15 ps       +15 ps
===========================  ===========  =========

Slack figures are the flow's own, on estimated wires, at the slow corner
(setup) and the worst of both corners (hold). Nothing was signed off on the
first layout.
