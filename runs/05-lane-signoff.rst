.. ---------------------------------------------------------------------------
.. 05-lane-signoff.rst
.. Whole sign-off run of the lane with recorded figures
.. ---------------------------------------------------------------------------

=============================
Run 05: lane sign-off
=============================

The routed lane of run 04 (layout from commit 1651c39, RTL unchanged since
commit 935baca) was signed off in one whole run with ``--record``, which
wrote the figures to ``runs/signoff.csv``. The verdict was SIGNOFF PASS with
27 checks passed and the rest not applicable (no antenna rules in the kit,
nothing frozen, no hardened block inside the lane).

These lines are taken from the report.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
           note: 23334 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      6 of 6 items passed
   figures: synth_cells=14491 die_area_um2=7001.2 core_area_um2=6296.9 cell_area_um2=2539.6
            power_mw=36.339 setup_slack_ns=0.032091 hold_slack_ns=0.012524
   SIGNOFF PASS fpu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant draw left four survivors that the bars allow (28 of 30 and 18 of
20 caught): an infinite-product term of the special-result logic, one bit
of the normalization's subnormal limit, and two reset conditions of valid
bits. They are answered by better tests in a later run. The register-file
macro has a typical view only, so paths through it and its power are
estimates.
