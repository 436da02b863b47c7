.. ---------------------------------------------------------------------------
.. 02-lane-placement.rst
.. Lane floorplan and placement at the real clock
.. ---------------------------------------------------------------------------

=============================
Run 02: lane placement
=============================

The lane was floorplanned and placed at 1,111 ps (commit 46cf1e5) with the
macros in two stacks against the west and east edges near the inner edge,
the west stack mirrored so the pins face inward, scan flip-flops swapped in
after the floorplan and stitched by location into two chains of 1,179 after
global placement, and clock gates kept.

=========================== ======================== =======================
Figure                      After global placement   After detailed placement
=========================== ======================== =======================
Worst setup slack (SS)      +74.5 ps                 +79.6 ps
TNS                         0                        0
Worst hold (ideal clocks)   not judged               -9.7 ps
Utilization, free area      not recorded             48.0%
=========================== ======================== =======================

The thinnest margin was the ``xop_a_out`` port (+79.6 ps against its 30%
inside budget), and the worst register path was in the rounding stage
(+84 ps). Hold was short only on the read-address ports into the macros,
before any clock tree. Scan, taps, port buffers and tie cells added 14% to
the synthesized area, so the lane would pass 50% after the clock tree and
hold buffers. The synthesis utilization target was lowered from 42% to 40%
for the next run, which makes the core larger.

The floorplan check passed all 16 items and was seen to fail on three bad
placements (a load pin on the north edge, an unmirrored west macro and a
broken chain). The early sign-off run passed lock, placement, sdc,
constrained and exceptions after the clock port was given a driving cell.
