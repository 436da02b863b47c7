.. ---------------------------------------------------------------------------
.. 14-top-port-drivers.rst
.. Top routes with the reroute step and the store port drivers
.. ---------------------------------------------------------------------------

=====================================
Runs 14 and 15: store port drivers
=====================================

Run 14 (commit 636ab92) rebuilt the top with the reroute step after
detailed routing. Detailed routing again stopped with 298 violations, and
one reroute of 179 nets left none. The flow's final report then counted 100
store ports over their 320 ps slew limit, up to 548 ps. The reroute had sent
some of the store port wires round the east channel's busiest cut, such as
``st_data[325]`` with 199 um of wire for 52 um between its driver and its
pin, and the drivers were ``INVx1`` and ``INVx2`` cells that the repairs had
sized for the direct route.

Run 15 (commit 02001e7) made every store port driver a size-4 inverter or
buffer, kept at that size. Detailed routing closed in its first call, and
the flow's final report showed no slew or load miss and +119.7 ps of setup
slack. Its whole sign-off run was stopped before mutants, DRC and the
clock and constraint checks, once these two results were in.

* electrical: two store ports over the slew limit at SS, ``st_data[227]`` at
  323.6 ps and ``st_data[240]`` at 320.4 ps.
* ir: the power check had taken the lanes' power from Liberty alone, 17 mW in
  all, so the drop figures (0.60% and 0.74%) do not count. The lane's GDS had
  been written again by a rerun of the lane flow from another working copy
  that shared its build folder, and with a new GDS the top's run no longer
  found the lane's own sign-off run on it. The lane's layout itself was the
  same (its DEF hash unchanged).

.. code-block:: text

   PASS  structure, design, grid, crossings, equiv, parasitics, rtl, macros,
         slack, corners, bench, coverage, gatesim, routing, power, lvs
   FAIL  electrical   11 of 14 items passed
           fail slew/func/SS: 2 pins over; worst st_data[227] 0.3236 ns (at most 0.32),
                st_data[240] 0.3204 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed   (lanes without their own power)

For run 16 the store port drivers take the LVT cell of the same size on the
routed database, which changes neither placement nor wiring, and the lane's
whole sign-off was run again on its current GDS (SIGNOFF PASS, figures
recorded).
