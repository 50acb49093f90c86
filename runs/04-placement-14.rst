Placement of the top with 14 elements
=====================================

The top was synthesized and placed again with 14 elements and the new
stream output. The floorplan takes the tile count from the netlist, so the
die grew by one tile column to 457.1 x 204.1 um. The top region is
96.3 x 203.0 um.

::

    worst slack max 55.70
    tns max 0.00
    Cells 11398: RVT 9924, LVT 1024, SLVT 450 (3.9%, limit 25%)
    PASS utilization: top region 96.66 x 203.04 um, 11925 of 19626 um2, 60.8%
    PASS channel widths: between tiles 1.890 to 1.890 um, between rows 8.616 um

The floorplan check passes all 11 items. As in the first placement, the
slack leaves out paths into and out of the tiles, which have no timing view
yet. The placed cells of all levels come to 14 x 19,537 + 11,398 =
284,916, taps excluded.
