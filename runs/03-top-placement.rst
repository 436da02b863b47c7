.. ---------------------------------------------------------------------------
.. 03-top-placement.rst
.. First top placement with the lane views
.. ---------------------------------------------------------------------------

=============================
Run 03: top placement
=============================

The top was floorplanned and placed with the lane's abstract and slow
Liberty view (RTL of commit 935baca), lanes fixed in two rows with the north
row mirrored, channels and column gaps checked, and the store output
registers placed halfway between their base pins and their ECO pins.

========================================== ==============================
Figure                                     Value
========================================== ==============================
Die                                        382.05 x 203.04 um
West, east channel                         11.66, 11.99 um
North, centre, south channel               11.88 um each
Gap between lane columns                   7.94 um
WNS after global placement (SS)            -20.3 ps
WNS after repair and detailed placement    -119.1 ps (35 endpoints)
TNS after detailed placement               -1,051 ps
Cells after placement                      32,119 (9,490 repair buffers)
Congestion estimate, worst gcell           135% (east channel)
Busiest horizontal cut of the east channel 643 nets, 770 vertical tracks
========================================== ==============================

The failing paths ran from the store registers of the far lanes
(``gen_pair[0].u_secondary`` ``st_data``) into the store merge's head
registers: about 370 um of wire with 12 repeaters, more than a cycle at SS.
The plan keeps one spare cycle of the 6-cycle store limit for such a case,
so each row's doublewords are now registered once on their way east
(commit 20eaf5c). The store latency is 6 cycles, and the bench's latency
probe shows 6 for every unstalled store.

The east channel's busiest cut carries 643 wires, more than the plan's
estimate of about 550, because the byte enables and the doublewords on their
way to the merge share the cut with the output wires. This leaves DR-11 at
risk and is followed up at global route.
