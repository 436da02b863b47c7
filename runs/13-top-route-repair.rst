.. ---------------------------------------------------------------------------
.. 13-top-route-repair.rst
.. Top detailed route stopped short, and the reroute of its nets
.. ---------------------------------------------------------------------------

=====================================
Run 13: top route with a slew repair
=====================================

The top was built again from its floorplan (commit 636ab92 without its
reroute step) with the output ports' slew limit, the slew repair after the
timing repair and the paired M7 straps. Global route ended 218 tracks over
the reserve-adjusted capacity, and the slew repair after the timing repair
found 171 drivers within its 30% margin and buffered 164 of them, most on
the store port nets.

Detailed routing then stopped after four rounds with 298 violations, 261 of
them in the 20 um square at x = 360 to 380 um, y = 140 to 160 um. That is
the east channel at the upper end of the store output band, where every
output wire of the band's upper half crosses on its way north to its pin.
Most were end-of-line and spacing faults on M2 and M3. The router's log
said that the count fell too slowly to reach 0 (1,902 to 1,055 in 16
passes); its lines stand in the implementation tools' README, section 7.

On a copy of that database the 179 nets named in the router's report lost
their wires, kept their guides and were routed again in one further call,
which ended with no violation. The flow now does this after detailed
routing, up to three times (``flow/drumlin_fpu/route_post.tcl``). The
final report of run 13 stopped on 61 extraction faults, the shorts among
the violations, so this run has no timing figures.
