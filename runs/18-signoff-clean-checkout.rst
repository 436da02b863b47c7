.. ---------------------------------------------------------------------------
.. 18-signoff-clean-checkout.rst
.. make signoff from a clean checkout of the base
.. ---------------------------------------------------------------------------

==============================================
Run 18: make signoff from a clean checkout
==============================================

Run 18 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` in a fresh
clone of commit 0b389cf with an empty build folder. It synthesized both
levels, built the lane and its views and the top to GDS, ran the sign-off
command on the lane and then on the top, and ran the own checks, in 86
minutes. Both levels ended SIGNOFF PASS, the outline goals included, and
the own checks passed 9 of 9. The recorded figures are in ``signoff.csv``.

.. code-block:: text

   SIGNOFF PASS fpu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=14491 die_area_um2=7001.2 core_area_um2=6296.9 cell_area_um2=2553.3
            power_mw=36.474 setup_slack_ns=0.069752 hold_slack_ns=0.01324

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS drumlin_fpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: bench_fma_per_cycle=8 synth_cells=17513 die_area_um2=77571 cell_area_um2=4302
            power_mw=307.95 setup_slack_ns=0.093727 hold_slack_ns=0.002199

   vt-lane, vt-top, utilization-lane, scan-lane, scan-top, xstate-lane,
   xstate-top, flat-slow, flat-fast: 9 passed, 0 failed

The lock check is not applicable in a clone that stands alone; it ran, and
passed, in CI.

The figures that moved from run 16 are listed below with their cause. Each
cause is a committed change.

============================ ============ ============ =============================================
Figure                       Run 16       Run 18       Cause
============================ ============ ============ =============================================
Lane setup slack (ps)        +32.1        +69.8        dont-use list applied at the floorplan's
                                                       setup repair (no INVxp33, NAND2xp67)
Lane hold slack (ps)         +12.5        +13.2        the same
Lane cell area (um2)         2,539.6      2,553.3      the same
Top setup slack (ps)         +109         +93.7        load return branch and port buffers (run 17)
Top hold slack (ps)          +13.9        +2.2         the same; worst path ``ld_data[241]`` at SS
Top cell area (um2)          4,429.7      4,302.0      2,567 hold buffers in place of 4,970
Top synthesized cells        17,283       17,513       the SDC's fanout bound of 64, which synthesis
                                                       reads too (167 buffers, 8 before)
Top mean clock arrival, SS   523 ps       473 ps       the register tree as rebuilt in run 17
Flat skew, SS / FF (ps)      51.6 / 36.7  61.7 / 57.4  load return branch ahead of the mean
Flat setup / hold (ps)       +31.7 / 12.5 +72.4 / 8.2  lane change above; the flat hold path is in
                                                       the lane
Static drop, top             1.46 / 1.23% 1.46 / 1.23% unchanged
============================ ============ ============ =============================================

The flow's own drop analysis in the finish stage of this run (M8 and M9
at the extraction rules' resistance per length) read 9.6 mV on VDD and
10.1 mV on VSS, against 10.3 mV and 8.6 mV at sign-off. It
feeds the grid at the flow's default points and takes the lanes with their
Liberty power, while sign-off feeds it at the bump sites and takes each
lane's own sign-off power, so the two are not expected to agree closely.

Not covered by this run: the chip-top revision (added to ``make signoff``
after this commit).
