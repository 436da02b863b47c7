.. ---------------------------------------------------------------------------
.. 16-signoff.rst
.. Whole sign-off of both levels, figures recorded
.. ---------------------------------------------------------------------------

=====================================
Run 16: sign-off of both levels
=====================================

The top was built from its floorplan to GDS at commit eda0468 (scan chains
through the lanes, dense M8/M9 grid, paired M7 straps over the lane middles,
sized store port drivers in LVT). The lane's layout is that of run 05, and
its whole sign-off was run again first, because its GDS had been written
again (see runs 14 and 15) and its bench has gained runs since run 05. Both
runs were made with ``--record``, and both ended SIGNOFF PASS.

.. code-block:: text

   fpu_lane
   SIGNOFF PASS fpu_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
                levels, goals, faults, record
   figures: synth_cells=14491 cell_area_um2=2539.6 power_mw=36.299 period_ns=1.111
            setup_slack_ns=0.032091 hold_slack_ns=0.012524

   drumlin_fpu
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, gen_pair*/scan_in = 0
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
           note: each fpu_lane counts with the 36.3 mW of its own run
   PASS  ir           2 of 2 items passed
           drop/VDD 1.457 % (at most 2), 10.2 mV at gen_pair[2].u_primary
           drop/VSS 1.2294 % (at most 2), 8.61 mV at gen_pair[0].u_primary
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: bench_fma_per_cycle=8 synth_cells=17283 cell_area_um2=4429.7
            power_mw=307.47 setup_slack_ns=0.10896 hold_slack_ns=0.01385
   SIGNOFF PASS drumlin_fpu: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

The top's setup slack is +109 ps at SS in func mode, its hold slack
+13.9 ps at FF, in both modes. Clock skew at the top's registers is 38.1 ps.
Global route ended 186 tracks over the reserve-adjusted capacity, and
detailed routing closed in its first call, so the reroute step had nothing
to do. The whole top run took 30 minutes.

The project's own checks ran on these layouts (``make own-checks``) and all
nine passed.

========================= ================================================
Check                     Result
========================= ================================================
SLVT share                0% at each level (LVT 1.6% in the lane, 3.0% of
                          all cells with the top)
Lane utilization          47.9% against 50%
Scan shift, lane          2 chains of 1,179 flip-flops
Scan shift, top           8 chains of 2,958 to 3,173 flip-flops
Four-state reset          lane and top control outputs known after reset
Flat timing, SS           setup +31.7 ps, skew 51.6 ps against 100 ps
Flat timing, FF           hold +12.5 ps, skew 36.7 ps against 100 ps
========================= ================================================

The top's channels are 11.99 um at the widest (``make check-channels``),
against 12 um.
