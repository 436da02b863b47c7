.. ---------------------------------------------------------------------------
.. 29-release.rst
.. Release run of release 2.0: both grades from a clean clone
.. ---------------------------------------------------------------------------

=====================================================
Run 29: release 2.0, both grades from a clean clone
=====================================================

Run 29 is ``make check-tools`` and then ``make signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone of commit 976e09b with an
empty build folder and the locked limits beside the clone. Commit 976e09b
holds the figures that run 28 recorded in ``signoff.csv`` (commit 6e1afaf)
and, after them, the documents of run 28; no file that the build reads
changed. Make built both grades side by side, the 900 MHz grade at 8
threads and the 1.0 GHz grade at 7, ran the sign-off command on each
grade's lane, base and revision with ``--release``, built each grade's
hand-off and ran each grade's own checks. The run took 129 minutes
and exited with status 0.

The ``--release`` runs compare every figure with the recorded ones and
require that nothing is pending; ``tb/pending`` is empty. All six
configurations ended SIGNOFF PASS, each with its record check passing:

.. code-block:: text

   SIGNOFF PASS fpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS drumlin_fpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS drumlin_fpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fpu_lane_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS drumlin_fpu_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS drumlin_fpu_1000_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       14 of 14 items passed      (each lane)
   PASS  record       17 of 17 items passed      (each base)
   PASS  record       18 of 18 items passed      (each revision)

   FLW-8003  Instances added 39, moved 1, removed 0.      (900 MHz revision)
   FLW-8003  Instances added 276, moved 5, removed 0.     (1.0 GHz revision)

The lane, base and revision DEF files of the 900 MHz grade compare
byte-equal with run 24's, and those of the 1.0 GHz grade with run 28's:

.. code-block:: text

   fpu_lane          900 MHz equal to run 24    1.0 GHz equal to run 28
   drumlin_fpu       900 MHz equal to run 24    1.0 GHz equal to run 28
   drumlin_fpu_eco   900 MHz equal to run 24    1.0 GHz equal to run 28

The own checks passed 19 of 19 in each grade. Their flat figures (hold
with ideal inputs at FF, base / revision):

.. code-block:: text

   grade     flat-slow             flat-fast            eco-flat-slow         eco-flat-fast        ideal inputs, fast
   900 MHz   +51.3 ps, skew 52.2   +10.1 ps, skew 58.1  +44.4 ps, skew 55.4   +10.5 ps, skew 60.0  +10.1 / +10.5 ps
   1.0 GHz   +38.8 ps, skew 73.3   +6.1 ps, skew 51.7   +38.8 ps, skew 62.9   +6.1 ps, skew 44.7   +6.1 / +6.1 ps

   scan-top     8 of 8 chains in each grade
   vt-top       SLVT 0.0% of each level's cells in each grade (the 1.0 GHz
                top's 2 SLVT cells round to 0.0%)
   handoff-sdc  6 of 6 hand-off SDC files read in each grade, 0 errors, 0 warnings

Every figure of the README's table of targets and results, and of run
28's comparison of the grades, is the same in this run as in run 28.
Release 2.0 is commit 976e09b.
