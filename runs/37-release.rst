.. ---------------------------------------------------------------------------
.. 37-release.rst
.. Release run of release 2.1
.. ---------------------------------------------------------------------------

==============================
Run 37: release run of 2.1
==============================

Run 37 is ``make check-tools``, ``signoff lock`` and then ``make signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone of commit ecfcf9a, release
2.1's commit, with an empty build folder, an empty home folder and the
locked limits beside the clone, on a replacement machine of the same kind
with the sign-off command 1.6d. Commit ecfcf9a holds run 36's figures; it
differs from commit 89785a4, the first that held them, in the text of the
specification and integration notes alone. The run took 106 minutes and
exited with status 2: the 900 MHz grade passed, and the 1.0 GHz grade
failed on its metal-only revision alone, on the tool item of
``tb/pending``, which the release bars do not allow to stay open.

.. code-block:: text

   LOCK PASS
   SIGNOFF PASS fpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS drumlin_fpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS drumlin_fpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   defs-900          PASS 3 DEF files of the lane, base and revision hash as runs/defs-900.sha256 lists
   20 passed, 0 failed                                    (own checks, 900 MHz)

   SIGNOFF PASS fpu_lane_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS drumlin_fpu_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL drumlin_fpu_1000_metal (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt
   SIGNOFF PASS drumlin_fpu_1000_eco: 31 passed; not applicable: antenna, rebuilt, faults
   30 passed, 0 failed                                    (own checks, 1.0 GHz)
   900 MHz grade exit status 0, 1.0 GHz grade exit status 2

Every configuration's ``record`` check passed (14 of 14 items for each
lane, 17 of 17 for each base, 18 of 18 for the metal-only and each
chip-top revision): each figure that ``runs/signoff.csv`` holds came out as
run 36 recorded it. The 900 MHz grade's three DEF files hash as run 30
recorded (own check ``defs-900``).

Metal-only revision
===================

The frozen check failed on the one item that ``tb/pending`` lists, tried
again here with the sign-off command 1.6d: 70 changes on M1, the same as in
run 36, each a new V1 via (``VIA12``) on a patch net. Every other item of
the check passed, and so did the goals ``metal_only_cells`` (0) and
``nets_rerouted`` (81):

.. code-block:: text

   FAIL  frozen       15 of 16 items passed
           fail layer/M1: 70 changes: _04275_ (VIA12 new at 293.895 200.799), _06732_ (VIA12 new at 188.487 192.735), ... and 65 more [open: tool: ...]
   PASS  equiv        6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   masks-metal       PASS changed masks V1 M2 V2 M3 V3 M4 V4 M5; held M1 M6 M7 M8 M9 V5 V6 V7 V8 V9
   spares-metal      PASS 23 of 546 spares used (inv 7 of 78, nand 8 of 78, nor 8 of 78), 0 of the base's 546 moved, resized, added or removed
   metal-patch-slow  PASS setup slack 4239.6 ps at worst over 4 endpoints through the 23 gates of the patch
   metal-patch-fast  PASS hold slack 62.6 ps at worst over 4 endpoints through the 23 gates of the patch

Release 2.1 therefore ships the metal-only revision as not signed off.

Chip-top revision
=================

The 1.0 GHz chip-top revision, which failed the grid check in run 36
before commit 0a32560, passed every check from the clean checkout:

.. code-block:: text

   [INFO FLW-8003] Instances added 622, moved 1, removed 0.
   PASS  grid         7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   figures: ... cell_area_um2=4298.4 ... power_mw=337.61 period_ns=1 setup_slack_ns=0.068397 hold_slack_ns=0.002285

Placement figures
=================

The placement check's counts, which ``signoff.csv`` does not hold:

=========================== ============ ===============
Configuration               Placed cells Utilization
=========================== ============ ===============
``fpu_lane``                17,273       55.85% of core
``drumlin_fpu``             29,075       78.44%
``drumlin_fpu_eco``         29,114       78.45%
``fpu_lane_1000``           17,502       56.26% of core
``drumlin_fpu_1000``        26,208       78.16%
``drumlin_fpu_1000_metal``  26,208       78.16%
``drumlin_fpu_1000_eco``    26,830       78.20%
=========================== ============ ===============

The check's utilization is the area of the placed cells, taps included and
fill left out, with that of the macros (the top's lanes, the lane's
register files), over the whole core; the lane's figure against the limit of 50% is
that of the own check ``utilization-lane``, over the core free of macros
(48.1% at 900 MHz, 48.6% at 1.0 GHz).

SHA-256 of the 1.0 GHz DEF files that the sign-off configurations read,
for comparing a later build:

.. code-block:: text

   8c2f5808a16bf13a5e0fc553ffb7cb4f0aa7fda020cde2c4c8537b65c5be84ef  1000/fpu_lane/final.def
   a827c5428d0d2d5a59fccd67d33faf1d9fa91118bac441b8444a3ce065170fcb  1000/drumlin_fpu/final.def
   748e200f21495a0c70bbb348778bcffae07f19c107624f2663b4a35f911040fe  1000/drumlin_fpu_metal/final.def
   73899a6734297a04ceb1f03228d965b53ee2f7d1c1c20af5252dde6c4d19d36f  1000/drumlin_fpu_eco/final.def

Not checked
===========

Run 36's build folder went with the machine it ran on, so these DEF files
were not compared with run 36's; the equal figures of the ``record`` check
are the comparison made.
