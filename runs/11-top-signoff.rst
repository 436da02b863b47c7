.. ---------------------------------------------------------------------------
.. 11-top-signoff.rst
.. Whole sign-off run of the top with its open items
.. ---------------------------------------------------------------------------

=============================
Run 11: top sign-off
=============================

The routed top of run 07 was signed off whole with the constraints and
configuration of run 09 (commit 2bf9da1) and the open items of
``signoff/pending``. The IR drop in this run used the bump sites of run 07;
run 10 gives the figures with the staggered array. The verdict was SIGNOFF
OPEN: every check passed but four, each of which is on the pending list.

.. code-block:: text

   OPEN  structure    5 of 7 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  ir           0 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   OPEN  record       0 of 1 items passed
   figures: bench_fma_per_cycle=8 synth_cells=17283 die_area_um2=77571 cell_area_um2=3911
            power_mw=307.4 period_ns=1.111 setup_slack_ns=0.123 hold_slack_ns=0.014169
   SIGNOFF OPEN drumlin_fpu (not signed off): 26 passed; open: structure, ir, electrical, record

The goal ``bench_fma_per_cycle`` of at least 8.0 passed with 8.000. The
levels check found the lane's own sign-off run (run 05) passed on the same
GDS and RTL. The run took 48 minutes, most of it in the mutant draw and DRC.
