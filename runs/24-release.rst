.. ---------------------------------------------------------------------------
.. 24-release.rst
.. Release run of release 1.1: every level and both revisions, clean clone
.. ---------------------------------------------------------------------------

==========================================================
Run 24: release 1.1, both revisions from a clean clone
==========================================================

Run 24 is ``make check-tools`` and then ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` in a fresh clone of commit 07d08fc with an
empty build folder and the locked limits beside the clone. Commit 07d08fc
holds the figures that run 23 recorded in ``signoff.csv`` (commit dc7a8a0)
and, after them, the documents of run 23 and one change to the port cells'
placement search, which calls the store path's span test in place of a
copy of it. Make synthesized both levels, built the lane, the base and the
chip-top revision to GDS, ran the sign-off command on each with
``--release``, built the hand-off and ran the own checks. The run took 116
minutes and exited with status 0.

The ``--release`` runs compare every figure with the recorded ones and
require that nothing is pending; ``signoff/pending`` is empty. All three
ended SIGNOFF PASS with every figure equal to run 23's. The lane, base and
revision DEF files of this run compare byte-equal with run 23's, so the
change in 07d08fc left the layouts as they were. The GDS files differ from
run 23's in their bytes; their cells and shapes were not compared.

.. code-block:: text

   SIGNOFF PASS fpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=14491 die_area_um2=7001.2 cell_area_um2=2553.3 power_mw=36.474
            setup_slack_ns=0.069752 hold_slack_ns=0.01324
   PASS  record       14 of 14 items passed

   SIGNOFF PASS drumlin_fpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_fma_per_cycle=8 synth_cells=17513 die_area_um2=77571 cell_area_um2=4486.6
            power_mw=308.55 setup_slack_ns=0.064412 hold_slack_ns=0.01014
   PASS  record       17 of 17 items passed

   SIGNOFF PASS drumlin_fpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   figures: synth_cells=29075 cell_area_um2=4489.5 power_mw=308.4 setup_slack_ns=0.054906
            hold_slack_ns=0.01045 eco_instances=40
            cells_added 39, cells_resized 7, cells_moved 1, nets_rerouted 21981
   PASS  record       18 of 18 items passed

   FLW-8002  Store pins moved down by 101.504 um with 580 nets and 1 cells (port_buffer627).
   FLW-8004  Slew repair on extracted wires: 30 nets changed, 1700 so far.
   FLW-8003  Instances added 39, moved 1, removed 0.

The revision's detailed routing went from 24,428 violations after its
first pass to 0. The own checks passed 19 of 19:

.. code-block:: text

   vt-lane           PASS SLVT fpu_lane 0.0% against 25%
   vt-top            PASS SLVT drumlin_fpu 0.0%, fpu_lane 0.0% against 25%
   utilization-lane  PASS 48.1% against 50%, whole core 55.8% not judged
   scan-lane         PASS 2 of 2 chains of 1179/1179 flops
   scan-top          PASS 8 of 8 chains of 3133/2998/2961/3170/3115/3016/2983/3149 flops
   xstate-lane       PASS flg_raised known in all 9 cycles from the last of 4 reset cycles
   xstate-top        PASS iss_credit, st_valid, cmp_valid, apb_pready, apb_pslverr known
   flat-slow         PASS setup WNS 51.3 ps, skew clk 52.2 ps against 100 ps
   flat-fast         PASS hold WNS 10.1 ps, skew clk 58.1 ps against 100 ps
   flat-ideal        PASS 6 of 6 runs, hold WNS in ps with ideal data inputs: slow/func 10.6
                          slow/shift 10.6 typical/func 10.1 typical/shift 10.1 fast/func 10.1 fast/shift 10.1
   channels          PASS channels, lanes and pin edges (base)
   eco-pins          PASS 579 store pins moved down by 101.504 um, from 100.432 to 11.984 um
   eco-lanes         PASS 8 lanes equal to the base's
   eco-channels      PASS channels, lanes and pin edges (revision)
   eco-flat-slow     PASS setup WNS 44.4 ps, skew clk 55.4 ps against 100 ps
   eco-flat-fast     PASS hold WNS 10.5 ps, skew clk 60.0 ps against 100 ps
   eco-flat-ideal    PASS 6 of 6 runs, hold WNS in ps with ideal data inputs: slow/func 13.7
                          slow/shift 13.7 typical/func 11.8 typical/shift 11.8 fast/func 10.5 fast/shift 10.5
   eco-equiv         PASS revision netlist equal to the base's, registers paired, no input held
   handoff-sdc       PASS 6 of 6 hand-off SDC files read, 0 errors, 0 warnings

The mutant benches started each time; the "Text file busy" failure seen
once in an earlier CI run did not occur. Every figure in the README's table
of targets and results and in its comparison of the two releases is the
same in this run as in run 23. Release 1.1 is commit 07d08fc.
