.. ---------------------------------------------------------------------------
.. 20-release.rst
.. Release run: make signoff of both revisions from a clean checkout
.. ---------------------------------------------------------------------------

======================================================
Run 20: release 1.0, both revisions from a clean clone
======================================================

Run 20 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` in a fresh
clone of commit a2deeeb with an empty build folder. Make synthesized both
levels, built the lane and its views, the base top and the chip-top
revision to GDS, then ran the sign-off command on the lane, the base and
the revision, one after the other, each with ``--release``, and ended with
the own checks of both revisions. The run took 148 minutes (sign-off of the
lane 23, the base 53, the revision 56) and exited with status 0. The locked
limits were in place beside the clone, so the lock check ran at each level.

The ``--release`` runs compare every figure with the recorded ones in
``signoff.csv`` (runs 18 and 19) and require that nothing is pending;
``signoff/pending`` is empty. The sign-off command refuses ``--record``
together with ``--release``, so this run records nothing and
``signoff.csv`` is unchanged. The one call of ``make signoff`` therefore
serves as both the clean-checkout sign-off of every level and the release
run of each configuration.

.. code-block:: text

   SIGNOFF PASS fpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=14491 die_area_um2=7001.2 core_area_um2=6296.9 cell_area_um2=2553.3
            power_mw=36.474 setup_slack_ns=0.069752 hold_slack_ns=0.01324
   PASS  record       14 of 14 items passed

   SIGNOFF PASS drumlin_fpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_fma_per_cycle=8 synth_cells=17513 die_area_um2=77571 cell_area_um2=4302
            power_mw=307.95 setup_slack_ns=0.093727 hold_slack_ns=0.002199
   PASS  ir           2 of 2 items passed   (VDD 1.4649 %, VSS 1.232 % at most 2)
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed

   SIGNOFF PASS drumlin_fpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       4 of 4 items passed   (clock_tree, logic, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed   (5733 of 5733 registers, 616 of 616 outputs)
   PASS  ir           2 of 2 items passed   (VDD 1.4646 %, VSS 1.232 % at most 2)
   PASS  goals        3 of 3 items passed   (eco_instances 85 at most 1500)
   PASS  record       18 of 18 items passed
   figures: synth_cells=26637 die_area_um2=77571 cell_area_um2=4307.2 power_mw=307.87
            setup_slack_ns=0.047237 hold_slack_ns=0.009306 eco_instances=85

   FLW-8002  Store pins moved down by 101.504 um with 581 nets and 2 cells (rebuffer7128 rebuffer7129).
   DRT-0199  Number of violations = 8911, 4244, 1717, 757, 0
   FLW-8003  Instances added 67, moved 18, removed 0.

The revision's ``synth_cells`` counts the cells of the frozen netlist, the
base's final netlist with its scan, clock-tree and repair cells, against
which the revision is proved.

The own checks passed 16 of 16:

.. code-block:: text

   vt-lane           PASS SLVT fpu_lane 0.0% against 25%
   vt-top            PASS SLVT drumlin_fpu 0.0%, fpu_lane 0.0% against 25%
   utilization-lane  PASS 48.1% against 50%, whole core 55.8% not judged
   scan-lane         PASS 2 of 2 chains of 1179/1179 flops
   scan-top          PASS 8 of 8 chains of 3128/3003/2963/3168/3109/3022/2983/3149 flops
   xstate-lane       PASS flg_raised known in all 9 cycles from the last of 4 reset cycles
   xstate-top        PASS iss_credit, st_valid, cmp_valid, apb_pready, apb_pslverr known
   flat-slow         PASS setup WNS 72.4 ps, skew clk 61.7 ps against 100 ps
   flat-fast         PASS hold WNS 8.2 ps, skew clk 57.4 ps against 100 ps
   channels          PASS channels, lanes and pin edges (base)
   eco-pins          PASS 579 store pins moved down by 101.504 um, from 100.432 to 11.984 um
   eco-lanes         PASS 8 lanes equal to the base's
   eco-channels      PASS channels, lanes and pin edges (revision)
   eco-flat-slow     PASS setup WNS 31.5 ps, skew clk 63.4 ps against 100 ps
   eco-flat-fast     PASS hold WNS 11.0 ps, skew clk 62.6 ps against 100 ps
   eco-equiv         PASS revision netlist equal to the base's, registers paired, no input held

Every figure above equals the one of run 18 (lane and base) or run 19
(revision), and every figure in the README's table of targets and results
was compared with this run's reports: the port registers' distance from
the mean clock arrival is 27.7 ps in the base (FF) and 31.2 ps in the
revision (FF), the mean arrival at SS 472.8 and 472.4 ps, the lane's static
drop 0.49% on VDD, and the widest channel 11.988 um in both revisions
(``scripts/check_channels.py`` run by hand on the two routed DEFs, which
prints the widths that the own check judges).

After the sign-off, ``make handoff THREADS=8`` in the same clone built every
view of both revisions and of the lane in 44 seconds (GDS with the lanes
merged, LEF abstract, Liberty at slow, typical and fast, netlist, three
parasitics files and the func and shift constraints for each revision; GDS,
LEF, Liberty at each corner, netlist, parasitics and constraints for the
lane). Each timing view was written in a session of its own corner. The
first clock-to-output arc of each Liberty view falls from slow to fast as
it should:

.. code-block:: text

   fpu_lane_{slow,typical,fast}.lib      365.4  248.9  183.6 ps
   base drumlin_fpu_{slow,typical,fast}  200.8  135.0   98.7 ps
   eco  drumlin_fpu_{slow,typical,fast}  200.9  135.1   98.8 ps

A clean clone of the same commit passed the test command on this machine
(``make ci``: 5 passed, 0 failed), and so did a clean clone of commit
fa120f1, which holds this record and the README of the release. A further
clean clone of fa120f1, run without
the locked limits beside it, failed its sign-off step once: the lane's
mutant check ended in ERROR because the sign-off command could not start
one of its bench scripts (``prlimit: failed to execute .../test=reset.sh:
Text file busy``), while the other checks of the step and the other four
steps passed. The error is in starting the bench, not a test result, and
the same check passed in run 20 and in the other CI runs named here; it
is listed here as seen.

Release 1.0 is commit a2deeeb. Later commits change only documents and
run records.
