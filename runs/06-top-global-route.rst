.. ---------------------------------------------------------------------------
.. 06-top-global-route.rst
.. Top clock tree and global route with FIFOs by row
.. ---------------------------------------------------------------------------

======================================
Run 06: top global route, FIFOs by row
======================================

The top was re-placed with the store path registered on the way east
(commit 20eaf5c), its clock tree built, and routed globally. The row FIFOs
were placed at the east ends of their own channels, as the plan had them.

The clock tree covers the top's 5,665 registers with the lanes' clock pins
taken off, then a balanced trunk along the centre channel reaches the lanes
with one leaf buffer for each partner pair. Delay cells on the early side
bring the lane registers (pin arrival plus the lane view's 199 ps at SS) to
the mean of the top registers: 507 against 502 ps at SS, 276 against 282 ps
at FF.

============================== ================ ====================
Stage                          Setup (SS)       Hold (FF)
============================== ================ ====================
Placement, ideal clocks        -277 ps          -20 ps
Clock tree and repair          +26 ps           +15.0 ps
Global route, before repair    -155 ps          -43 ps
============================== ================ ====================

Global route did not converge: 1,150 overflows (M2 129, M3 161, M4 132, M5
324, M6 125, M7 279), the worst gcell at 146% in the east channel, 3.2% of
the die over capacity. The busiest horizontal cut of the east channel
carried 698 wires against 770 vertical tracks: about 345 store output wires,
about 270 wires from the row FIFOs to the merge, and about 50 control
branches. Because every output doubleword pair needs one doubleword from
each row, and the rows' FIFOs sat at opposite corners, about 256 FIFO wires
crossed every cut of the output band whatever the pin order. Removing the
reserve on the vertical layers cleared their overflow but left 418 on the
horizontal ones. The run stopped at global route. The fix that followed
groups the FIFO entries by pair (run 07).
