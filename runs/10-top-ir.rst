.. ---------------------------------------------------------------------------
.. 10-top-ir.rst
.. Static IR drop of the top with a staggered bump array
.. ---------------------------------------------------------------------------

=============================
Run 10: top IR drop
=============================

Run 07 fed the top's supplies from one point at each assumed bump site, with
the VSS bumps offset so that none lay in the east 50 um of the die. Its
static drop was 5.13% on VDD and 14.6% on VSS against the top's share of
2.0%. The bump sites were then placed as a staggered array that covers the
die: VDD at x = 19 + 50k and y = 19 + 50k um, VSS at x = 6.5 + 50k and
y = 44 + 50k um, each on an M9 strap of its rail, and each bump fed at three
points 6 um apart along the strap under its pad (commit of this record). The
layout is that of run 07.

============ ================ ================
Rail         Run 07           Run 10
============ ================ ================
VDD          5.13%            4.89%
VSS          14.6%            9.95%
============ ================ ================

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each fpu_lane counts with the 36.34 mW of its own run
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.8937 % (at most 2), 34.3 mV at gen_pair[1].u_primary (145.071, 149.223)
           fail drop/VSS: 9.9453 % (at most 2), 69.6 mV at gen_pair[2].u_secondary (236.655, 53.433)

The bump plan was not the main cause. The worst drops sit inside the lane
outlines, where the top's grid meets the lanes' M6 supply pins through M7
and M8, and VSS drops twice as far as VDD on the same bump pitch, which
points at the VSS connections from M9 down to the lanes. The top draws
307 mW on 0.078 mm2, 290 mW of it in the lanes. The next attempt is a
denser M7 and M8 stack over the lanes with the via arrays to their M6 pins
counted rail by rail; it was not run.
