.. ---------------------------------------------------------------------------
.. 27-record-attempt.rst
.. First clean-checkout sign-off of both grades, stopped
.. ---------------------------------------------------------------------------

==============================================
Run 27: both grades from a clean checkout
==============================================

Run 27 is ``make check-tools`` and ``make signoff SIGNOFF_OPTIONS=--record``
in a fresh clone of commit ff90c5c with an empty build folder and the
locked limits beside the clone. Make built both grades side by side, the
900 MHz grade at 8 threads and the 1.0 GHz grade at 7, and signed off each
grade's lane, top and revision in turn.

Both lanes passed:

.. code-block:: text

   SIGNOFF PASS fpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fpu_lane_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures (fpu_lane_1000): setup_slack_ns=0.038787 hold_slack_ns=0.013477 die_area_um2=7001.1702
            cell_area_um2=2560.33548 power_mw=39.887 ir_drop_pct=0.530 synth_cells=14601

The 1.0 GHz top failed its electrical check on one pin, and that grade's
run was stopped there:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 406 s
         fail slew/func/SS: 1 pins over; worst load_slew9064/A 0.3416 ns (at most 0.32)

The pin is the input of a slew repair buffer, driven by ``rebuffer7946``, a
``BUFx2`` that the setup repair at global route had left on 35 fF of wire,
after the slew repair of that stage had run. The 900 MHz grade's run was
then stopped during its top's sign-off, since a second clean-checkout run
was to follow the fix. The 900 MHz lane, base and revision built in this
run compare byte-equal with run 24's DEF files:

.. code-block:: text

   fpu_lane          equal
   drumlin_fpu       equal
   drumlin_fpu_eco   equal

Of the rows this run recorded, the 1.0 GHz lane's were committed (commit
18b906f); the others were not. The 1.0 GHz lane above is the same lane as
in every later build of the grade, since the fix concerns the top alone.

Not checked
===========

The 900 MHz top and revision and the 1.0 GHz revision were not signed off
in this run, and the hand-off and own checks did not run.
