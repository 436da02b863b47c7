.. ---------------------------------------------------------------------------
.. 35-metal-checks.rst
.. Targeted sign-off checks of both revisions of the 1.0 GHz grade
.. ---------------------------------------------------------------------------

=====================================================
Run 35: targeted checks of the 1.0 GHz revisions
=====================================================

Run 35 rebuilt the metal-only revision and the chip-top revision on run
32's base, in the working folder at seven threads, on commit 8cedb24 with
the CI fix of af881ab, and ran sign-off on each with ``--only`` and an
output folder of its own. A whole sign-off of the grade had been started
first and was stopped once the lane had passed, to save the time for the
record run.

Slew on the patch's nets
========================

The revision passed structure, rtl, gatesim, routing and slack, and the
frozen check failed only on ``layer/M1`` (the tool item of run 33, 52
changes here). Both revisions failed the electrical check at SS on the
inputs and outputs of spare cells:

.. code-block:: text

   metal:    fail slew/func/SS: 6 pins over; worst spare_g21_nand1/B 0.4532 ns (at most 0.32), spare_g21_nand0/B 0.4532 ns (at most 0.32)
   revision: fail slew/func/SS: 2 pins over; worst spare_g21_nand1/A 0.4042 ns (at most 0.32), spare_g27_inv1/Y 0.3856 ns (at most 0.32)

The patch's gates had taken spares in the patch's order, each nearest the
mean place of the four registers. The first gates used up the two groups
beside the APB read registers, so the last stage went to groups 40 to 65
um away, and the decoded address (a ``NAND2x1`` output) ran to four loads
in two of them.

Fix
===

The gates take spares from the outputs back to the inputs, each nearest
the mean place of its loads: the registers for the last stage, the spares
already taken for the rest (commit 2198e7a). The last stage then sits
within 19 um of its registers, in groups 0 and 24, and the decode tree
beside the address ports' loads.

============================== ================ ================ ==============
Mapping                        Nets routed      Worst slew, SS   Electrical
                               again (released)
============================== ================ ================ ==============
Patch order, registers' mean   58 (14)          453.2 ps         fail, 6 pins
Outputs first, loads' mean     81 (36)          within 320 ps    pass
============================== ================ ================ ==============

With the new mapping both revisions passed electrical and slack, and the
chip-top revision passed equiv (against the metal-only revision's netlist)
and frozen, with 623 instances added or moved (622 added, 1 moved):

.. code-block:: text

   metal:    PASS  electrical   19 of 19 items passed
             PASS  slack        42 of 42 items passed
   revision: PASS  equiv        6 of 6 items passed
             PASS  frozen       4 of 4 items passed
             PASS  electrical   19 of 19 items passed
             PASS  slack        42 of 42 items passed

The own checks ``scan-metal``, ``xstate-metal``, ``spares-lane``,
``spares-top`` and ``spares-metal`` passed on these layouts, and the new
check ``metal-patch-slow`` and ``metal-patch-fast`` read +4,239.6 ps of
setup at SS and +62.6 ps of hold at FF on the four paths through the
patch.

Not checked
===========

The whole sign-off of the top, the revision and the chip-top revision, the
hand-off and the other own checks were left to the record run (run 36).
